#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="the LVS netlist read in netgen with the kit's cell netlists")
parser.add_argument("cdl")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the netlist comes from")
parser.add_argument("--top", default="gatehouse_crx")
parser.add_argument("--log", required=True)
args = parser.parse_args()

# what the deck holds
text = re.sub(r"\n\+", " ", open(args.cdl).read())
includes = re.findall(r'^\.INCLUDE "([^"]+)"', text, re.M)
subckt = re.search(rf"^\.SUBCKT {re.escape(args.top)} (.*)$", text, re.M)
if subckt is None:
    sys.exit(f"FAIL  no subcircuit {args.top} in {args.cdl}")
pins = subckt.group(1).split()
cells = collections.Counter(line.split()[-1] for line in text.splitlines() if line.startswith("X"))
# an open output, such as a spare cell's, has a net of its own in the deck and none in the layout
unconnected = len(set(re.findall(r"\bunconnected_\d+\b", text)))

# what the layout holds
layout = open(args.layout).read()
nets = int(re.search(r"^NETS (\d+) ;", layout, re.M).group(1))
ports = int(re.search(r"^PINS (\d+) ;", layout, re.M).group(1))

# netgen reads the deck, and through it the kit's netlists
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(f"readnet spice {args.cdl}\ndescribe {args.top}\n")
result = subprocess.run(["netgen", "-batch", "source", script.name], capture_output=True, text=True, timeout=600)
os.unlink(script.name)
output = result.stdout + result.stderr
open(args.log, "w").write(output)

failures = []
if len(pins) != ports:
    failures.append(f"the deck has {len(pins)} pins, the layout {ports}")
found = re.search(rf"Circuit {re.escape(args.top)} contains (\d+) device instances", output)
read_nets = re.search(r"Circuit contains (\d+) nets", output)
read_cells = collections.Counter({name: int(count) for name, count in
                                  re.findall(r"Class: (\S+)\s+instances:\s+(\d+)", output)})
duplicates = len(re.findall(r"^Duplicate cell", output, re.M))
problems = [line for line in output.splitlines() if re.search(r"error|cannot|placeholder|no such", line, re.I)]
if found is None or read_nets is None:
    failures.append("netgen did not describe the block")
elif int(found.group(1)) != sum(cells.values()):
    failures.append(f"netgen read {found.group(1)} instances, the deck has {sum(cells.values())}")
if read_cells != cells:
    differing = sorted(set(read_cells) ^ set(cells) | {name for name in cells if read_cells.get(name) != cells[name]})
    failures.append(f"cell counts differ, such as {differing[0]}")
if read_nets and int(read_nets.group(1)) != nets + 2 + unconnected:
    failures.append(f"netgen read {read_nets.group(1)} nets, the layout has {nets} signal nets and two supplies, "
                    f"and the deck {unconnected} open pins")
failures += problems[:3]

print(f"deck {args.cdl}: {len(pins)} pins, {sum(cells.values())} instances of {len(cells)} cells")
for path in includes:
    print(f"  includes {path}")
if found and read_nets:
    print(f"netgen: {args.top} with {found.group(1)} instances and {read_nets.group(1)} nets; layout {nets} nets "
          f"and VDD, VSS, and {unconnected} open pins; {duplicates} cells defined in more than one of the kit's netlists")
if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1)
print("PASS  netgen reads the LVS netlist and the kit's netlists, with the layout's instances and nets")
