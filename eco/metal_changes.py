#!/usr/bin/env python3
"""Change list of release 1.4: stop on loss, made in metal from release 1.3's spare cells.

The patched synthesis gives the sinks whose function changes. The edit below rebuilds them from
spare cells on nets of release 1.3's layout that are found by their function, and is accepted only
when every changed sink of the edited layout netlist is proved equal to the patched synthesis.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_cones  # noqa: E402,F401  (the revision ties as cut points)
import cones  # noqa: E402

REGISTERS = 'u_register_ring.u_registers.'
FRAMER = 'u_capture_framer.'
NEW_REGISTER = REGISTERS + 'cfg_stop_on_loss'
REVISION_BIT = 0
WIDTH = 4096
ROUNDS = 4


class Values:
    """Bit-parallel values of a netlist over random values of its cut points."""

    def __init__(self, netlist, round_index):
        self.netlist = netlist
        self.round_index = round_index
        self.values = {}

    def net(self, net):
        return self.netlist.value(net, WIDTH, self.values, self.round_index)

    def cut(self, identity):
        return cones.random_word(f'{self.round_index}#cut:{identity}/Q', WIDTH)


def equals(bits, value):
    mask = (1 << WIDTH) - 1
    result = mask
    for index, word in enumerate(bits):
        result &= word if (value >> index) & 1 else ~word & mask
    return result


def channel_disable(values, channel_bits):
    # a START of the lane meets a disabled channel; the mask registers reset to ones, so synthesis keeps
    # them inverted and a stored 1 disables
    stored = [values.cut(f'{REGISTERS}cfg_channel_mask[{c}]') for c in range(56)]
    result = 0
    for c in range(56):
        result |= equals(channel_bits, c) & stored[c]
    return result


def targets(values):
    full = (1 << WIDTH) - 1
    state = [values.cut(f'{REGISTERS}access_state[{i}]') for i in range(3)]
    index = [values.cut(f'{REGISTERS}access_index[{i}]') for i in range(4)]
    write = values.cut(f'{REGISTERS}access_write')
    lane0 = [values.cut(f'{FRAMER}channel[{i}]') for i in range(6)]
    lane1 = [values.cut(f'{FRAMER}channel[{i}]') for i in range(6, 12)]
    start0 = equals([values.cut(f'{FRAMER}in_entry[62]'), values.cut(f'{FRAMER}in_entry[63]')], 0)
    return {
        # a write of CONTROL executed in this cycle (EXECUTE is state 2)
        'write_control': equals(state, 2) & write & equals(index, 1),
        # the two halves of the CONTROL index, 1 = 4'b0001
        'index_low': index[0] & ~index[1] & full,
        'index_high': ~index[2] & ~index[3] & full,
        # lane 0: the gate that keeps a START of an enabled channel
        'lane0_keep': ~(start0 & channel_disable(values, lane0)) & full,
        # lane 1: the channel is enabled
        'lane1_enabled': ~channel_disable(values, lane1) & full,
    }


def prove(netlist, patched, pairs, solver):
    # each solver run declares its own constants
    cones.SMT_CONSTANTS.clear()
    return cones.prove_equal(netlist, patched, pairs, solver)


def find_anchors(layout, cells):
    """Nets of the layout whose function over named registers is each target's, with the pin of the
    lane 0 keep gate that takes the START."""
    logic_nets = sorted(net for net, (name, _) in layout.driver.items()
                        if not layout.is_cut(name) and name.startswith((REGISTERS.split('.')[0], FRAMER)))
    found = {}
    for round_index in range(ROUNDS):
        values = Values(layout, round_index)
        wanted = targets(values)
        for label, word in wanted.items():
            hits = [net for net in logic_nets if values.net(net) == word]
            found[label] = hits if round_index == 0 else [net for net in found[label] if net in hits]
    anchors = {}
    for label, hits in found.items():
        # the net nearest its source: a buffer's input before its output
        plain = [net for net in hits if not layout.instances[layout.driver[net][0]]['master'].startswith('sg13g2_buf_')]
        if not plain:
            sys.exit(f'metal: no net of the layout gives {label}')
        anchors[label] = sorted(plain, key=lambda net: (len(layout.loads[net]), net))[0]

    # the keep gate of lane 0 is an OR of two halves of the channel disable, ANDed with the START
    keep = layout.driver[anchors['lane0_keep']][0]
    if layout.instances[keep]['master'] != 'sg13g2_o21ai_1':
        sys.exit(f'metal: the keep gate of lane 0 is {layout.instances[keep]["master"]}, not an o21ai')
    anchors['lane0_keep_pin'] = (keep, 'A1')
    anchors['lane0_disabled_half'] = layout.instances[keep]['pins']['A1']
    return anchors


def register_pin_net(layout, identity, pin):
    for name, inst in layout.instances.items():
        if layout.is_cut(name) and layout.identity(name) == identity and pin in inst['pins']:
            return name, inst['pins'][pin]
    sys.exit(f'metal: no register {identity} with pin {pin} in the layout')


class Edit:
    """New cells on spare masters, and pins moved from one net to another, in the layout netlist."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.gates = []
        self.moves = []

    def add(self, role, master, pins):
        name = f'metal_{role}'
        self.layout.instances[name] = {'master': master, 'pins': dict(pins)}
        for pin, net in pins.items():
            if self.cells[master]['pins'].get(pin) == 'output':
                self.layout.driver[net] = (name, pin)
            else:
                self.layout.loads[net].append((name, pin))
        self.gates.append({'role': role, 'master': master, 'pins': dict(pins)})
        return name

    def move(self, inst, pin, net):
        old = self.layout.instances[inst]['pins'][pin]
        self.layout.instances[inst]['pins'][pin] = net
        self.layout.loads[old].remove((inst, pin))
        self.layout.loads[net].append((inst, pin))
        self.moves.append({'inst': inst, 'pin': pin, 'from': old, 'to': net})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True, help="release 1.3's synthesized netlist")
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout-netlist', required=True, help="netlist of release 1.3's routed layout")
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--solver', default='z3')
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    cells = cones.read_liberty(args.liberty)
    base = cones.Netlist(args.base, cells)
    patched = cones.Netlist(args.patched, cells)
    layout = cones.Netlist(args.layout_netlist, cells)
    report = open(args.report, 'w')

    # change list of the patched synthesis against release 1.3's: new registers and changed sinks
    base_sinks = base.sinks()
    patched_sinks = patched.sinks()
    base_cuts = {base.identity(name) for name in base.instances if base.is_cut(name)}
    patched_cuts = {patched.identity(name): name for name in patched.instances if patched.is_cut(name)}
    added = sorted(set(patched_cuts) - base_cuts)
    if added != [NEW_REGISTER] or base_cuts - set(patched_cuts):
        sys.exit(f'metal: the patch adds {added} and removes {sorted(base_cuts - set(patched_cuts))[:5]}, '
                 f'where it adds {NEW_REGISTER} alone')
    # the sinks of the patched units are decided by the solver, since random states miss rare
    # conditions such as a read of ID; the rest must agree over random states
    units = ('u_capture_framer.', 'u_register_ring.')
    layout_sinks = layout.sinks()
    # scan outputs are added by the layout flow and compared in no netlist of the synthesis
    compared = sorted(key for key in patched_sinks
                      if key[0] != NEW_REGISTER and not (key[0] == 'port' and key[1].startswith('scan_out')))
    missing = [key for key in compared if key not in layout_sinks]
    if missing:
        sys.exit(f'metal: sinks of the patched synthesis not in the layout: {missing[:5]}')
    unit_keys = [key for key in compared if key[0].startswith(units)]

    def differing(netlist, netlist_sinks):
        result = set()
        for round_index in range(ROUNDS):
            values, patched_values = Values(netlist, round_index), Values(patched, round_index)
            for key in compared:
                if key[0].startswith(units):
                    continue
                if values.net(netlist_sinks[key]) != patched_values.net(patched_sinks[key]):
                    result.add(key)
        proved = prove(netlist, patched, [(key, netlist_sinks[key], patched_sinks[key])
                                                      for key in unit_keys], args.solver)
        return result | {key for key, equal in proved.items() if not equal}

    synthesis_changed = differing(base, base_sinks)
    layout_changed = differing(layout, layout_sinks)
    if layout_changed != synthesis_changed:
        sys.exit(f'metal: the layout differs from the patched synthesis at {len(layout_changed)} sinks, '
                 f'the synthesis change list has {len(synthesis_changed)}')
    report.write(f'change list of the patched synthesis: {len(synthesis_changed)} changed sinks, '
                 f'new register {NEW_REGISTER}\n')
    unit_counts = {}
    for key in synthesis_changed:
        unit = key[0].split('[')[0]
        unit_counts[unit] = unit_counts.get(unit, 0) + 1
    for unit in sorted(unit_counts):
        report.write(f'  {unit} {unit_counts[unit]}\n')

    # nets of the layout that the edit reads, found by function
    anchors = find_anchors(layout, cells)
    _, control_data = register_pin_net(layout, REGISTERS + 'access_data[2]', 'Q')
    _, loss = register_pin_net(layout, REGISTERS + 'status_loss', 'Q')
    read_register, read_data = register_pin_net(layout, REGISTERS + 'ack_data[2]', 'D')
    keep, keep_pin = anchors['lane0_keep_pin']
    report.write('nets of release 1.3 found by function:\n')
    for label in ('write_control', 'index_low', 'index_high', 'lane0_keep', 'lane0_disabled_half', 'lane1_enabled'):
        net = anchors[label]
        report.write(f'  {label}: {net}, driven by {layout.driver[net][0]} '
                     f'({layout.instances[layout.driver[net][0]]["master"]}), {len(layout.loads[net])} loads\n')
    report.write(f'  lane 0 keep gate pin: {keep}/{keep_pin}\n')

    # the edit, on spare masters
    edit = Edit(layout, cells)
    edit.add('stop_on_loss', 'sg13g2_sdfrbpq_1', {'D': 'metal_stop_on_loss_next', 'Q': 'metal_stop_on_loss'})
    edit.add('stop_on_loss_load', 'sg13g2_mux2_1', {'A0': 'metal_stop_on_loss', 'A1': control_data,
                                                    'S': anchors['write_control'], 'X': 'metal_stop_on_loss_next'})
    edit.add('capture_stop', 'sg13g2_nand2_1', {'A': 'metal_stop_on_loss', 'B': loss, 'Y': 'metal_capture_stop_n'})
    edit.add('control_index', 'sg13g2_nand2_1', {'A': anchors['index_low'], 'B': anchors['index_high'],
                                                 'Y': 'metal_not_control'})
    edit.add('control_read', 'sg13g2_mux2_1', {'A0': 'metal_stop_on_loss', 'A1': read_data,
                                               'S': 'metal_not_control', 'X': 'metal_read_data_2'})
    edit.move(read_register, 'D', 'metal_read_data_2')
    # lane 0: one half of the disable or the stop, into the keep gate's OR
    edit.add('lane0_enabled', 'sg13g2_inv_1', {'A': anchors['lane0_disabled_half'], 'Y': 'metal_lane0_enabled'})
    edit.add('lane0_stop', 'sg13g2_nand2_1', {'A': 'metal_lane0_enabled', 'B': 'metal_capture_stop_n',
                                              'Y': 'metal_lane0_disabled'})
    edit.move(keep, keep_pin, 'metal_lane0_disabled')

    # lane 1: the enable and no stop, for every load of the enable
    lane1_loads = list(layout.loads[anchors['lane1_enabled']])
    edit.add('lane1_stop', 'sg13g2_nand2_1', {'A': anchors['lane1_enabled'], 'B': 'metal_capture_stop_n',
                                              'Y': 'metal_lane1_disabled'})
    edit.add('lane1_enabled', 'sg13g2_inv_1', {'A': 'metal_lane1_disabled', 'Y': 'metal_lane1_enabled'})
    for inst, pin in lane1_loads:
        edit.move(inst, pin, 'metal_lane1_enabled')

    # revision bit from its tie-low to its tie-high cell
    pair = f'u_register_ring.u_node.u_revision.g_bit[{REVISION_BIT}]'
    low, high = layout.instances[f'{pair}.u_low'], layout.instances[f'{pair}.u_high']
    bit_net = low['pins']['L_LO']
    if len(layout.loads[bit_net]) == 0 or len(layout.loads.get(high['pins'].get('L_HI'), [])) > 0:
        sys.exit(f'metal: revision bit {REVISION_BIT} is not held by {pair}.u_low alone')
    high['pins']['L_HI'] = bit_net
    layout.driver[bit_net] = (f'{pair}.u_high', 'L_HI')
    low['pins']['L_LO'] = 'metal_revision_open'
    layout.driver['metal_revision_open'] = (f'{pair}.u_low', 'L_LO')

    # the edited layout against the patched synthesis: the new register by its name, then every sink
    layout.memo = {}
    plain_identity = layout.identity
    layout.identity = lambda name: NEW_REGISTER if name == 'metal_stop_on_loss' else plain_identity(name)
    edited_sinks = layout.sinks()
    new_key = (NEW_REGISTER, 'D')
    left = differing(layout, edited_sinks)
    register_proof = prove(layout, patched, [(new_key, edited_sinks[new_key], patched_sinks[new_key])],
                                       args.solver)
    if not register_proof[new_key]:
        left.add(new_key)
    if left:
        sys.exit(f'metal: after the edit {len(left)} sinks still differ: {sorted(left)[:5]}')
    report.write(f'edited layout netlist: the {len(unit_keys)} sinks of the framer and the register ring and the '
                 f'D input of the new register proved equal to the patched synthesis, the other sinks over '
                 f'{ROUNDS} rounds of {WIDTH} random states\n')
    report.write(f'revision bit {REVISION_BIT}: {pair}.u_low to {pair}.u_high\n')
    report.write(f'spare cells: {len(edit.gates)}, pins moved: {len(edit.moves)}\n')
    for gate in edit.gates:
        report.write(f'  {gate["role"]} {gate["master"]} ' +
                     ' '.join(f'{pin}={net}' for pin, net in sorted(gate['pins'].items())) + '\n')
    for move in edit.moves:
        report.write(f'  move {move["inst"]}/{move["pin"]} from {move["from"]} to {move["to"]}\n')

    # the layout tool reads the change list as one Tcl dict
    with open(args.output, 'w') as output:
        output.write(f'gates {cones.tcl_value(edit.gates)}\n')
        output.write(f'moves {cones.tcl_value(edit.moves)}\n')
        output.write(f'revision {cones.tcl_value({"pair": pair})}\n')
        output.write(f'register {cones.tcl_word(NEW_REGISTER)}\n')
        # the register whose clock, reset and shift enable trees the new one joins (CONTROL bit 0)
        neighbour, _ = register_pin_net(layout, REGISTERS + 'cfg_rx_enable', 'D')
        output.write(f'clock_neighbour {cones.tcl_word(neighbour)}\n')
    print(f'metal: {len(synthesis_changed)} changed sinks, {len(edit.gates)} spare cells, '
          f'{len(edit.moves)} pins moved, {len(unit_keys) + 1} sinks proved')


if __name__ == '__main__':
    main()
