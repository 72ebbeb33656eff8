#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

CHAIN_COUNT = 16
SPREAD_LIMIT = 5.0
GROUP_ORDER = ["G3", "G2", "G1", "G0"]
SCAN_CLOCKS = {"scan_clk0": "G0", "scan_clk1": "G1", "scan_clk2": "G2", "scan_clk3": "G3"}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# first stages of crx_sync and crx_reset_sync, whose instances all have sync in their names; the
# stages of a multi-bit synchronizer are named by one index over all bits, so each of them counts
FIRST_STAGE = re.compile(r"sync[^.]*\.(first|stage\[\d+\])(\[|\$|$)")


def read_liberty(path, cells):
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    stack = []
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "cell":
                cells.setdefault(match.group(2), {"pins": {}, "scan": False})
            elif match.group(1) == "test_cell" and len(stack) == 3:
                cells[stack[1][1]]["scan"] = True
        elif match.group(0) == "}":
            stack.pop()
        elif len(stack) >= 3 and stack[1][0] == "cell" and stack[-1][0] in ("pin", "bus") and len(stack) == 3:
            cell = cells[stack[1][1]]
            pin = cell["pins"].setdefault(stack[-1][1], {})
            pin[match.group(3)] = match.group(4).strip().strip('"')


def plain(function):
    return re.sub(r"[\s()]", "", function)


def read_def(path):
    instances = {}
    nets = {}
    ports = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    placed = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", re.S)
    for statement in section.group(1).split(";"):
        match = placed.search(statement)
        if match:
            x = int(match.group(3)) if match.group(3) else 0
            y = int(match.group(4)) if match.group(4) else 0
            instances[match.group(1)] = (match.group(2), x, y)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            ports[match.group(1)] = match.group(3)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = member.findall(statement.split("+")[0])
    return instances, nets, ports, units


class Netlist:
    def __init__(self, instances, nets, ports, units, cells):
        self.units = units
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.pin_net = {}
        self.drivers = {}
        for net, members in nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "output":
                    self.drivers[net] = (inst, pin)
        self.nets = nets
        self.sources = {}

    def lib_pin(self, inst, pin):
        cell = self.cells.get(self.instances[inst][0], {"pins": {}})
        return cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), {})

    def direction(self, inst, pin):
        return self.lib_pin(inst, pin).get("direction", "")

    def inputs(self, inst):
        return [pin for (name, pin) in self.pins_of(inst) if self.direction(name, pin) == "input"]

    def pins_of(self, inst):
        master = self.instances[inst][0]
        return [(inst, pin) for pin in self.cells.get(master, {"pins": {}})["pins"] if (inst, pin) in self.pin_net]

    def source(self, net):
        # through buffers, inverters and clock gates, counting inversions
        if net in self.sources:
            return self.sources[net]
        result = (None, None, 0)
        driver = self.drivers.get(net)
        if driver and driver[0] == "PIN":
            result = ("PIN", driver[1], 0)
        elif driver:
            inst, pin = driver
            function = plain(self.lib_pin(inst, pin).get("function", ""))
            inputs = self.inputs(inst)
            if pin == "GCLK" and "CLK" in inputs:
                result = self.source(self.pin_net[(inst, "CLK")])
            elif len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
                origin, origin_pin, inversions = self.source(self.pin_net[(inst, inputs[0])])
                result = (origin, origin_pin, inversions + function.startswith("!"))
            else:
                result = (inst, pin, 0)
        self.sources[net] = result
        return result

    def pin_source(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        return self.source(net) if net else (None, None, 0)


def scan_group(netlist, flop):
    # the scan clock that the multiplexer selects in shift
    mux, pin, inversions = netlist.pin_source(flop, "CLK")
    if mux in (None, "PIN") or inversions % 2 or (mux, "A1") not in netlist.pin_net:
        return None
    origin, port, inversions = netlist.pin_source(mux, "A1")
    if origin != "PIN" or inversions % 2:
        return None
    return SCAN_CLOCKS.get(port)


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, group, instance = line.split()
            chains[int(chain)].append((int(position), group, instance))
    return {chain: sorted(entries) for chain, entries in chains.items()}


def spread(values):
    return 100.0 * (max(values) - min(values)) / max(values) if values and max(values) else 100.0


def main():
    parser = argparse.ArgumentParser(description="check the scan chain list against the stitched layout")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--spares", help="name pattern of spare flip-flops, which sit on no chain")
    parser.add_argument("--taken", nargs="*", default=[], help="spare flip-flops that a metal change has put to use")
    arguments = parser.parse_args()

    failures = []

    def verdict(name, problems, detail):
        print(f"{'PASS' if not problems else 'FAIL'}  {name:<14} {detail}")
        for problem in problems[:8]:
            print(f"      {problem}")
        if len(problems) > 8:
            print(f"      and {len(problems) - 8} more")
        if problems:
            failures.append(name)

    cells = {}
    for path in arguments.liberty or LIBERTY:
        read_liberty(path, cells)
    netlist = Netlist(*read_def(arguments.def_file), cells)
    chains = read_chains(arguments.chains)

    scan_masters = {name for name, cell in cells.items() if cell["scan"]}
    flops = sorted(inst for inst, (master, x, y) in netlist.instances.items() if master in scan_masters)
    spares = [inst for inst in flops if arguments.spares and fnmatch.fnmatchcase(inst, arguments.spares)
              and inst not in arguments.taken]
    missing = [inst for inst in arguments.taken if inst not in flops]
    if missing:
        sys.exit(f"taken spares not in the layout: {missing}")
    flops = [inst for inst in flops if inst not in set(spares)]
    groups = {flop: scan_group(netlist, flop) for flop in flops}

    # count and membership
    problems = [f"chain {chain} is not one of 0 to {CHAIN_COUNT - 1}" for chain in chains if not 0 <= chain < CHAIN_COUNT]
    problems += [f"chain {chain} is missing" for chain in range(CHAIN_COUNT) if chain not in chains]
    for chain, entries in chains.items():
        if [position for position, group, inst in entries] != list(range(len(entries))):
            problems.append(f"chain {chain} has positions that are not 0 to {len(entries) - 1}")
    verdict("count", problems, f"{len(chains)} chains listed, {CHAIN_COUNT} wanted")

    listed = Counter(inst for entries in chains.values() for position, group, inst in entries)
    problems = [f"{inst} is on {count} chains" for inst, count in listed.items() if count > 1]
    problems += [f"{inst} is on no chain" for inst in flops if inst not in listed]
    problems += [f"{inst} is not a scan flip-flop of the layout" for inst in listed if inst not in groups]
    problems += [f"spare {inst} is on a chain" for inst in spares if inst in listed]
    if arguments.spares:
        print(f"note: {len(spares)} spare flip-flops ({arguments.spares}) left out of the chains")
    verdict("membership", problems, f"{len(listed)} listed of {len(flops)} scan flip-flops in the layout")

    # groups from the clock multiplexers, against the list
    problems = [f"{flop}: clock reaches no scan clock through a multiplexer" for flop in flops if groups[flop] is None]
    for chain, entries in sorted(chains.items()):
        for position, group, inst in entries:
            if inst in groups and groups[inst] is not None and groups[inst] != group:
                problems.append(f"chain {chain} position {position}: {inst} is listed in {group} but clocked in {groups[inst]}")
    totals = Counter(groups.values())
    verdict("groups", problems, ", ".join(f"{group} {totals[group]}" for group in reversed(GROUP_ORDER)))

    # links in the layout
    problems = []
    for chain, entries in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{chain}]")
        for position, group, inst in entries:
            if inst not in netlist.instances:
                problems.append(f"chain {chain} position {position}: no instance {inst}")
                break
            origin, pin, inversions = netlist.pin_source(inst, "SCD")
            if (origin, pin) != previous or inversions % 2:
                problems.append(f"chain {chain} position {position}: SCD of {inst} comes from {origin}/{pin}, not {previous[0]}/{previous[1]}")
            previous = (inst, "Q")
        port = f"scan_out[{chain}]"
        gate, pin, inversions = netlist.source(next((net for net, members in netlist.nets.items() if ("PIN", port) in members), ""))
        gate_inputs = netlist.inputs(gate) if gate not in (None, "PIN") else []
        sources = sorted(netlist.pin_source(gate, name) for name in gate_inputs)
        expected = sorted([(previous[0], previous[1], 0), ("PIN", "scan_mode", 0)])
        function = plain(netlist.lib_pin(gate, pin).get("function", "")) if gate_inputs else ""
        if inversions % 2 or function not in ("A*B", "A&B", "B*A", "B&A") or [s[:2] for s in sources] != [e[:2] for e in expected] \
                or any(s[2] % 2 for s in sources):
            problems.append(f"{port} is not the AND of {previous[0]}/{previous[1]} and scan_mode")
    verdict("links", problems, "every link checked in the layout, through buffers and inverters")

    problems = []
    for flop in flops:
        origin, port, inversions = netlist.pin_source(flop, "SCE")
        if (origin, port) != ("PIN", "scan_en") or inversions % 2:
            problems.append(f"SCE of {flop} comes from {origin}/{port}")
    verdict("enable", problems, f"SCE of {len(flops)} scan flip-flops from scan_en")

    # group order
    problems = []
    rank = {group: index for index, group in enumerate(GROUP_ORDER)}
    for chain, entries in sorted(chains.items()):
        clocked = [groups.get(inst) for position, group, inst in entries]
        if None in clocked or not clocked:
            continue
        if clocked[0] != GROUP_ORDER[0] or clocked[-1] != GROUP_ORDER[-1]:
            problems.append(f"chain {chain} runs from {clocked[0]} to {clocked[-1]}")
        for position in range(1, len(clocked)):
            if rank[clocked[position]] < rank[clocked[position - 1]]:
                problems.append(f"chain {chain} position {position}: {clocked[position - 1]} feeds the later-clocked {clocked[position]} ({entries[position][2]})")
        if sorted(set(clocked), key=rank.get) != GROUP_ORDER:
            problems.append(f"chain {chain} misses a group")
    verdict("order", problems, "G3, G2, G1 then G0 on every chain")

    # balance
    lengths = [len(chains.get(chain, [])) for chain in range(CHAIN_COUNT)]
    problems = [f"lengths spread {spread(lengths):.1f}%"] if spread(lengths) > SPREAD_LIMIT else []
    verdict("lengths", problems, f"{min(lengths)} to {max(lengths)}, spread {spread(lengths):.1f}% (at most {SPREAD_LIMIT:.0f}%)")

    problems = []
    shares = {}
    for group in GROUP_ORDER:
        shares[group] = [sum(1 for p, g, inst in chains.get(chain, []) if groups.get(inst) == group) for chain in range(CHAIN_COUNT)]
        if spread(shares[group]) > SPREAD_LIMIT:
            problems.append(f"{group} shares {min(shares[group])} to {max(shares[group])}, spread {spread(shares[group]):.1f}%")
    verdict("shares", problems, ", ".join(f"{group} {min(shares[group])}-{max(shares[group])}" for group in reversed(GROUP_ORDER)))

    # chain tails
    problems = []
    for chain, entries in sorted(chains.items()):
        tail = entries[-1][2] if entries else ""
        if FIRST_STAGE.search(tail.replace("\\", "")):
            problems.append(f"chain {chain} ends on {tail}")
    verdict("tails", problems, "no chain ends on the first stage of a synchronizer")

    # lengths, shares and link wire by chain
    microns = float(netlist.units)
    print(f"\n{'chain':>5} {'length':>6} " + " ".join(f"{group:>4}" for group in GROUP_ORDER) + f" {'links_um':>9}")
    for chain in range(CHAIN_COUNT):
        entries = chains.get(chain, [])
        wire = 0
        for (_, _, first), (_, _, second) in zip(entries, entries[1:]):
            if first in netlist.instances and second in netlist.instances:
                _, x1, y1 = netlist.instances[first]
                _, x2, y2 = netlist.instances[second]
                wire += abs(x1 - x2) + abs(y1 - y2)
        print(f"{chain:>5} {len(entries):>6} " + " ".join(f"{shares[group][chain]:>4}" for group in GROUP_ORDER) + f" {wire / microns:>9.0f}")

    print(f"\n{'FAIL' if failures else 'PASS'}  scan chains" + (f": {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  scan chains: the check could not run ({type(error).__name__}: {error})")
        sys.exit(1)
