#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_reach import LEF, read_lef

source, target = sys.argv[1:3]
sizes = read_lef(LEF)
spare = re.compile(r"\s*-\s+(spare_\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+-?\d+\s*\)\s*(\w+)")

# spares west of the middle of the die
removed = set()
with open(source) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(number) for number in re.findall(r"-?\d+", line)]
            middle = (numbers[0] + numbers[2]) / 2
        elif match := spare.match(line):
            name, master, x, orientation = match.groups()
            width = sizes[master][1 if orientation in ("E", "W", "FE", "FW") else 0]
            if int(x) + width * units / 2 < middle:
                removed.add(name)
        elif line.startswith("NETS"):
            break

# the copy without them, in COMPONENTS and in every net
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s?")
section = None
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
            section = words[0]
            if section == "COMPONENTS":
                line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[1:2] and words[1] in removed:
            continue
        elif section in ("NETS", "SPECIALNETS") and "(" in line:
            line = connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
        output.write(line)

print(f"fault: {len(removed)} spares west of x = {middle / units:.1f} um removed from {target}")
