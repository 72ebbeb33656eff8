#!/usr/bin/env python3
"""Functional ECO change list: the fan-in cones that differ between two flat netlists.

Registers, clock gates, macros and ports are the cut points and keep their names between the
netlists; combinational cells and nets do not, so cones are compared by structure.
"""
import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

NAME = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
            name = match.group(1)
            start = match.end()
            depth = 0
            index = text.index('{', start)
            end = index
            for end in range(index, len(text)):
                if text[end] == '{':
                    depth += 1
                elif text[end] == '}':
                    depth -= 1
                    if depth == 0:
                        break
            body = text[index:end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
                pins[pin.group(1)] = direction.group(1) if direction else 'input'
            for bus in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                tail = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
                pins[bus.group(1)] = direction.group(1) if direction else 'input'
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 600]
                function = re.match(r'[^}]*?function\s*:\s*"([^"]+)"', tail)
                if function:
                    functions[pin.group(1)] = function.group(1)
            if re.search(r'clock_gating_integrated_cell', body):
                kind = 'gate'
            elif re.search(r'\b(ff|latch|ff_bank)\s*\(', body):
                kind = 'register'
            elif name.startswith('RM_'):
                kind = 'macro'
            else:
                kind = 'logic'
            cells[name] = {'pins': pins, 'kind': kind, 'functions': functions}
    return cells


def read_netlist(path, cells):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    inputs, outputs = set(), set()
    for direction, width, names in re.findall(r'\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == 'input' else outputs).update(bits)
    instances = {}
    pattern = re.compile(r'\n\s*([A-Za-z0-9_]+)\s+(' + NAME + r')\s*\((.*?)\);', re.S)
    for master, name, connections in pattern.findall(body):
        if master in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
            continue
        if master not in cells:
            sys.exit(f'cones: cell {master} of {name} is not in the libraries')
        pins = {}
        for pin, net in re.findall(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)', connections):
            if net.startswith('{'):
                bits = [plain(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = {'master': master, 'pins': pins}
    if re.search(r'\n\s*assign\b', body):
        sys.exit(f'cones: {path} has assign statements, which this script does not read')
    return inputs, outputs, instances


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r'[A-Za-z0-9_.$:/\[\]\\-]+', text) and not re.search(r'[\[\]\\$]', text):
        return text
    return '{' + text + '}'


def tcl_value(value):
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_word(key)} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    return tcl_word(value)


def is_clock_pin(pin):
    # clock pins are joined to the layout's trees, never copied
    return pin == 'CLK' or pin.endswith('_CLK')


BIASES = (1, 3, 0, -3, -1, 5, -5)


def random_word(key, width):
    # each round gives every cut point its own bias, so that wide AND and OR conditions are reached
    # too: k ANDed words are ones with probability 2**-k, k ORed words zeros
    round_name, _, name = key.partition('#') if '#' in key else ('0', '', key)
    bias = BIASES[int(hashlib.sha256((round_name + name).encode()).hexdigest(), 16) % len(BIASES)] \
        if round_name != '0' else 0
    if bias == 0:
        return uniform_word(key, width)
    words = [uniform_word(f'{key}/{index}', width) for index in range(abs(bias))]
    result = words[0]
    for word in words[1:]:
        result = result & word if bias > 0 else result | word
    return result


def uniform_word(key, width):
    seed = hashlib.sha256(key.encode()).digest()
    words = bytearray()
    counter = 0
    while len(words) * 8 < width:
        words += hashlib.sha256(seed + counter.to_bytes(4, 'little')).digest()
        counter += 1
    return int.from_bytes(words, 'little') & ((1 << width) - 1)


COMPILED = {}


def translate(function):
    # Liberty's operators: ! and a trailing ' for not, & * and a space for and, | + for or, ^ for xor
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = f'(MASK ^ {primary()})'
        elif token == '(':
            result = f'({either()})'
            take()
        elif token in ('0', '1'):
            result = '0' if token == '0' else 'MASK'
        else:
            result = f'v["{token}"]'
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            result = f'({result} & {primary()})'
        return result

    def exclusive():
        result = conjunction()
        while peek() == '^':
            take()
            result = f'({result} ^ {conjunction()})'
        return result

    def either():
        result = exclusive()
        while peek() in ('|', '+'):
            take()
            result = f'({result} | {exclusive()})'
        return result

    return either()


def smt_function(function, inputs):
    # the same grammar as translate, written as an SMT-LIB term over the inputs' terms
    text = translate(function)
    text = text.replace('MASK ^ ', 'MASKNOT ')
    tokens = re.findall(r'v\["[A-Za-z0-9_]+"\]|MASKNOT|MASK|0|[()&|^]', text)
    position = 0

    def parse():
        nonlocal position
        items = []
        operator = None
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == '(':
                items.append(parse())
            elif token == ')':
                break
            elif token in ('&', '|', '^'):
                operator = token
            elif token == 'MASKNOT':
                position_before = position
                if tokens[position] == '(':
                    position += 1
                    items.append(f'(not {parse()})')
                else:
                    position += 1
                    items.append(f'(not {term(tokens[position_before])})')
            else:
                items.append(term(token))
        if len(items) == 1:
            return items[0]
        name = {'&': 'and', '|': 'or', '^': 'xor'}[operator]
        return f'({name} {" ".join(items)})'

    def term(token):
        if token == 'MASK':
            return 'true'
        if token == '0':
            return 'false'
        return inputs[token[3:-2]]

    return parse()


def evaluate(function, inputs, width):
    if function not in COMPILED:
        COMPILED[function] = compile(translate(function), function, 'eval')
    return eval(COMPILED[function], {'v': inputs, 'MASK': (1 << width) - 1})


SMT_CONSTANTS = set()


def smt_constant(name, lines):
    symbol = f'|{name}|'
    if name not in SMT_CONSTANTS:
        SMT_CONSTANTS.add(name)
        lines.append(f'(declare-const {symbol} Bool)')
    return symbol


def prove_equal(base, patched, pairs, solver):
    # one solver run: each pair of nets is asked whether they can differ
    lines = []
    base_done, patched_done = {}, {}
    queries = []
    for key, base_net, patched_net in pairs:
        base_term = base.smt(base_net, 'b', lines, base_done)
        patched_term = patched.smt(patched_net, 'p', lines, patched_done)
        queries.append((key, base_term, patched_term))
    for _, base_term, patched_term in queries:
        lines.append(f'(push 1) (assert (xor {base_term} {patched_term})) (check-sat) (pop 1)')
    result = subprocess.run([solver, '-in', '-smt2'], input='\n'.join(lines) + '\n', capture_output=True,
                            text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(answer not in ('sat', 'unsat') for answer in answers):
        sys.exit(f'cones: the solver gave {len(answers)} answers for {len(queries)} questions: '
                 f'{result.stdout[:200]} {result.stderr[:200]}')
    return {key: answer == 'unsat' for (key, _, _), answer in zip(queries, answers)}


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs, self.outputs, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            pins = cells[inst['master']]['pins']
            for pin, net in inst['pins'].items():
                if pins.get(pin.split('[')[0]) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def kind(self, name):
        return self.cells[self.instances[name]['master']]['kind']

    def identity(self, name):
        # registers lose the synthesis suffix that names their flop type
        return re.sub(r'\$_[A-Z0-9_]+_$', '', name)

    def is_cut(self, name):
        return self.kind(name) in ('register', 'gate', 'macro')

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            result = 'const:' + net[-1]
        elif net in self.inputs:
            result = 'port:' + net
        elif net not in self.driver:
            result = 'undriven:' + net
        else:
            name, pin = self.driver[net]
            inst = self.instances[name]
            if self.is_cut(name):
                result = f'cut:{self.identity(name)}/{pin}'
            elif re.match(r'sg13g2_buf_\d+$', inst['master']):
                # buffers and drive strengths follow load and timing, not function
                result = self.signature(inst['pins']['A'])
            else:
                self.memo[net] = 'loop:' + net
                parts = [re.sub(r'_\d+$', '', inst['master']), pin]
                for input_pin in sorted(inst['pins']):
                    if self.cells[inst['master']]['pins'].get(input_pin.split('[')[0]) != 'output':
                        parts.append(input_pin + '=' + self.signature(inst['pins'][input_pin]))
                result = 'logic:' + hashlib.sha1('|'.join(parts).encode()).hexdigest()
        self.memo[net] = result
        return result

    def value(self, net, width, values, round_index=0):
        # bit-parallel value of a net over random values of the cut points
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = (1 << width) - 1
        elif net in self.inputs:
            result = random_word(f'{round_index}#port:' + net, width)
        elif net not in self.driver:
            result = random_word(f'{round_index}#undriven:' + net, width)
        else:
            name, pin = self.driver[net]
            inst = self.instances[name]
            if self.is_cut(name):
                identity = self.identity(name)
                if pin == 'Q_N':
                    result = random_word(f'{round_index}#cut:{identity}/Q', width) ^ ((1 << width) - 1)
                else:
                    result = random_word(f'{round_index}#cut:{identity}/{pin}', width)
            else:
                function = self.cells[inst['master']]['functions'].get(pin)
                if function is None:
                    sys.exit(f'cones: no function for {inst["master"]}/{pin}')
                inputs = {input_pin: self.value(input_net, width, values, round_index)
                          for input_pin, input_net in inst['pins'].items() if input_pin != pin}
                result = evaluate(function, inputs, width)
        values[net] = result
        return result

    def smt(self, net, prefix, lines, done):
        # SMT-LIB definitions of a net and its cone, cut points as shared constants
        if net in done:
            return done[net]
        if net in ("1'b0", "1'h0"):
            done[net] = 'false'
        elif net in ("1'b1", "1'h1"):
            done[net] = 'true'
        elif net in self.inputs or net not in self.driver:
            done[net] = smt_constant('port:' + net, lines)
        else:
            name, pin = self.driver[net]
            inst = self.instances[name]
            if self.is_cut(name):
                identity = self.identity(name)
                if pin == 'Q_N':
                    done[net] = f'(not {smt_constant(f"cut:{identity}/Q", lines)})'
                else:
                    done[net] = smt_constant(f'cut:{identity}/{pin}', lines)
            else:
                inputs = {input_pin: self.smt(input_net, prefix, lines, done)
                          for input_pin, input_net in inst['pins'].items() if input_pin != pin}
                symbol = f'|{prefix}:{net}|'
                lines.append(f'(define-fun {symbol} () Bool '
                             f'{smt_function(self.cells[inst["master"]]["functions"][pin], inputs)})')
                done[net] = symbol
        return done[net]

    def logic(self, names):
        # buffers and inverters carry no function of a unit's own
        return {name for name in names if not re.match(r'sg13g2_(buf|inv)_\d+$', self.instances[name]['master'])}

    def cone(self, net, found):
        if net not in self.driver:
            return
        name, _ = self.driver[net]
        if name in found or self.is_cut(name):
            return
        found.add(name)
        inst = self.instances[name]
        for pin, input_net in inst['pins'].items():
            if self.cells[inst['master']]['pins'].get(pin.split('[')[0]) != 'output':
                self.cone(input_net, found)

    def sinks(self):
        # every input pin of a cut cell, and every output port
        result = {}
        for name, inst in self.instances.items():
            if not self.is_cut(name):
                continue
            pins = self.cells[inst['master']]['pins']
            for pin, net in inst['pins'].items():
                if pins.get(pin.split('[')[0]) != 'output' and not is_clock_pin(pin):
                    result[(self.identity(name), pin)] = net
        for port in self.outputs:
            result[('port', port)] = port
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--layout', required=True, help='DEF of the layout that the ECO starts from')
    parser.add_argument('--layout-netlist', required=True, help='Verilog netlist of that layout')
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--rounds', type=int, default=8)
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--patched-units', nargs='+', required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)

    base_sinks = base.sinks()
    patched_sinks = patched.sinks()
    base_cuts = {base.identity(name): name for name in base.instances if base.is_cut(name)}
    patched_cuts = {patched.identity(name): name for name in patched.instances if patched.is_cut(name)}

    removed_cuts = sorted(set(base_cuts) - set(patched_cuts))
    added_cuts = sorted(set(patched_cuts) - set(base_cuts))
    master_changes = sorted(identity for identity in set(base_cuts) & set(patched_cuts)
                            if base.instances[base_cuts[identity]]['master'] !=
                            patched.instances[patched_cuts[identity]]['master'])
    if removed_cuts:
        sys.exit(f'cones: registers removed {removed_cuts[:5]}; this script handles added and rewired ones only')
    # a register that synthesis sized differently keeps the layout's cell, which timing repair sizes
    resized = [identity for identity in master_changes
               if re.sub(r'_\d+$', '', base.instances[base_cuts[identity]]['master']) !=
               re.sub(r'_\d+$', '', patched.instances[patched_cuts[identity]]['master'])]
    if resized:
        sys.exit(f'cones: registers changed function {resized[:5]}')

    changed = []
    structural = []
    added_keys = [key for key in patched_sinks if key[0] in added_cuts]
    for key, net in sorted(patched_sinks.items()):
        if key[0] in added_cuts:
            changed.append(key)
        elif key not in base_sinks:
            sys.exit(f'cones: sink {key} is new on an old cell')
        elif base.signature(base_sinks[key]) != patched.signature(net):
            structural.append(key)
    # a cone that differs in structure but holds no logic of a patched unit is the same function,
    # since its units' RTL is unchanged; the others are simulated over random values of their cut
    # points, in rounds of different bias, and copied where any value differs; the equivalence check
    # of the final netlist against the patched synthesis is the proof
    def in_patched_unit(name):
        return any(name.startswith(unit + '.') for unit in args.patched_units)

    restructured = 0
    equal = []
    pending = []
    for key in structural:
        base_cone, patched_cone = set(), set()
        base.cone(base_sinks[key], base_cone)
        patched.cone(patched_sinks[key], patched_cone)
        if not any(in_patched_unit(name) for name in base.logic(base_cone) | patched.logic(patched_cone)):
            restructured += 1
        else:
            pending.append(key)
    for round_index in range(args.rounds):
        base_values, patched_values = {}, {}
        left = []
        for key in pending:
            if base.value(base_sinks[key], args.width, base_values, round_index) != \
                    patched.value(patched_sinks[key], args.width, patched_values, round_index):
                changed.append(key)
            else:
                left.append(key)
        pending = left
    # equal values are not a proof: the solver decides each such cone
    proofs = prove_equal(base, patched, [(key, base_sinks[key], patched_sinks[key]) for key in pending],
                         args.solver)
    equal = [key for key in pending if proofs[key]]
    changed.extend(key for key in pending if not proofs[key])
    changed.sort()
    removed_sinks = sorted(set(base_sinks) - set(patched_sinks))
    if removed_sinks:
        sys.exit(f'cones: sinks removed {removed_sinks[:5]}')

    # a net of the patch whose structure an existing net of the layout has is taken from the layout,
    # so that only new logic is copied
    layout_nets = {}
    with open(args.layout) as layout:
        in_nets = False
        for line in layout:
            if line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                break
            elif in_nets and line.startswith('    - '):
                raw = line.split()[1]
                layout_nets[raw.replace('\\', '')] = raw
    # the layout's own netlist gives the structures, since timing repair rebuilt some of its cones
    # and kept their net names; a buffered signal is taken from its source
    layout = Netlist(args.layout_netlist, cells)
    existing = {}
    ordered = sorted(layout.inputs) + sorted(layout.driver, key=lambda net:
                                              re.match(r'sg13g2_buf_', layout.instances[layout.driver[net][0]]['master']) is not None)
    for net in ordered:
        if net in layout_nets:
            existing.setdefault(layout.signature(net), layout_nets[net])

    def reuse(net):
        if net in patched.driver and not patched.is_cut(patched.driver[net][0]):
            return existing.get(patched.signature(net))
        return None

    def new_cone(net, found):
        if net not in patched.driver or reuse(net):
            return
        name, _ = patched.driver[net]
        if name in found or patched.is_cut(name):
            return
        found.add(name)
        inst = patched.instances[name]
        for pin, input_net in inst['pins'].items():
            if cells[inst['master']]['pins'].get(pin.split('[')[0]) != 'output':
                new_cone(input_net, found)

    # new cone cells, and the old cells that fed changed sinks alone
    new_cells = set()
    for key in changed:
        new_cone(patched_sinks[key], new_cells)
    old_changed = set()
    for key in changed:
        if key[0] not in added_cuts:
            base.cone(base_sinks[key], old_changed)
    old_kept = set()
    for key, net in base_sinks.items():
        if key not in changed:
            base.cone(net, old_kept)
    old_dead = sorted(old_changed - old_kept)

    # nets of the new cells: either a cut point, a port or constant, or a net of the patch
    def source(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return {'const': int(net[-1])}
        if net in patched.inputs:
            return {'port': net}
        if reuse(net):
            return {'reuse': reuse(net)}
        name, pin = patched.driver[net]
        if name in new_cells:
            return {'new': net}
        if patched.is_cut(name):
            return {'cut': patched.identity(name), 'pin': pin}
        # logic outside the copied cones: only buffers and inverters whose source is a cut point
        sys.exit(f'cones: net {net} comes from {name}, outside the copied cones')

    cells_out = []
    for name in sorted(new_cells):
        inst = patched.instances[name]
        pins = {}
        for pin, net in inst['pins'].items():
            direction = cells[inst['master']]['pins'].get(pin.split('[')[0])
            pins[pin] = {'new': net} if direction == 'output' else source(net)
        cells_out.append({'name': name, 'master': inst['master'], 'pins': pins})

    registers_out = []
    for identity in added_cuts:
        name = patched_cuts[identity]
        inst = patched.instances[name]
        pins = {}
        for pin, net in inst['pins'].items():
            direction = cells[inst['master']]['pins'].get(pin.split('[')[0])
            if direction == 'output':
                pins[pin] = {'new': net}
            elif is_clock_pin(pin):
                driver, driver_pin = patched.driver[net]
                if patched.kind(driver) == 'gate':
                    pins[pin] = {'clock': patched.identity(driver), 'pin': driver_pin}
                else:
                    pins[pin] = {'clock': 'tree'}
            else:
                pins[pin] = source(net)
        registers_out.append({'name': identity, 'instance': name, 'master': inst['master'],
                              'kind': patched.kind(name), 'pins': pins})

    sinks_out = []
    for key in changed:
        if key[0] in added_cuts:
            continue
        sinks_out.append({'inst': key[0], 'pin': key[1], 'source': source(patched_sinks[key])})

    # the layout tool reads the change list as one Tcl dict
    with open(args.output, 'w') as output:
        for key, value in (('sinks', sinks_out), ('registers', registers_out), ('cells', cells_out)):
            output.write(f'{key} {tcl_value(value)}\n')

    counts = defaultdict(int)
    for cell in cells_out:
        counts[cell['master']] += 1
    with open(args.report, 'w') as report:
        report.write(f'sinks of the patched netlist: {len(patched_sinks)}, with the same structure: '
                     f'{len(patched_sinks) - len(structural) - len(added_keys)}\n')
        report.write(f'changed sinks on old cells: {len(sinks_out)}\n')
        for sink in sinks_out:
            report.write(f'  {sink["inst"]}/{sink["pin"]}\n')
        report.write(f'new registers and gates: {len(registers_out)}\n')
        for register in registers_out:
            report.write(f'  {register["name"]} {register["master"]}\n')
        report.write(f'new cone cells: {len(cells_out)}\n')
        for master in sorted(counts):
            report.write(f'  {master} {counts[master]}\n')
        report.write(f'old cells that fed changed sinks alone: {len(old_dead)}\n')
        report.write(f'registers that synthesis sized differently, kept as laid out: {len(master_changes)}\n')
        report.write(f'sinks whose cones synthesis restructured outside the patched units, kept as laid out: '
                     f'{restructured}\n')
        report.write(f'sinks in patched units whose cones were restructured and proved equal, kept as laid '
                     f'out: {len(equal)}\n')
        for key in equal:
            report.write(f'  {key[0]}/{key[1]}\n')
    print(f'cones: {restructured} sinks restructured outside the patched units, {len(equal)} inside them '
          f'proved equal; '
          f'{len(sinks_out)} changed sinks, {len(registers_out)} new registers and gates, '
          f'{len(cells_out)} new cone cells, {len(old_dead)} old cells dead')


if __name__ == '__main__':
    main()
