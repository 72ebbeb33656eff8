#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
NOT_DESIGN = re.compile(r"sg13g2_(fill_|decap_|antennanp$)")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CheckError(Exception):
    pass


def kind_of(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def read_lef(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
    return sizes


def read_components(path):
    units = None
    declared = None
    components = []
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if statement and words[:1] == ["-"]:
                raise CheckError(f"line {number} of the DEF starts a component before the last one ends: {line.strip()[:120]}")
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"line {number} of the DEF can't be parsed in COMPONENTS: {statement.strip()[:120]}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if not placement:
                raise CheckError(f"component {name} has no placement")
            components.append((name, master, int(placement.group(1)), int(placement.group(2)), placement.group(3)))
            statement = ""
        else:
            if declared is None:
                raise CheckError("no COMPONENTS section")
            raise CheckError("COMPONENTS section has no END")
    if units is None:
        raise CheckError("no UNITS DISTANCE MICRONS line before COMPONENTS")
    if len(components) != declared:
        raise CheckError(f"COMPONENTS declares {declared} but lists {len(components)}")
    return units, components


def centres(components, units, sizes, taken=()):
    design = []
    spares = defaultdict(list)
    missing = set()
    for name, master, x, y, orientation in components:
        # a spare that a metal change has put to use is a cell of the design
        spare = name.startswith("spare_") and name not in taken
        if not spare and (not master.startswith("sg13g2_") or NOT_DESIGN.match(master)):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if spare:
            spares[kind_of(master)].append(centre)
        else:
            design.append((name, *centre))
    if missing:
        raise CheckError(f"masters not in the LEF: {', '.join(sorted(missing)[:5])}")
    return design, spares


def reach(design, spares, box):
    # buckets hold about one spare each over the whole box, so a search rarely goes past two rings
    left, bottom, right, top = box
    size = max(math.sqrt((right - left) * (top - bottom) / len(spares)), 1.0)
    columns = int((right - left) // size) + 1
    rows = int((top - bottom) // size) + 1
    buckets = defaultdict(list)
    for x, y in spares:
        buckets[int((x - left) // size), int((y - bottom) // size)].append((x, y))

    worst = (-1.0, None)
    for name, x, y in design:
        column = int((x - left) // size)
        row = int((y - bottom) // size)
        best = math.inf
        ring = 0
        while True:
            for i in range(max(column - ring, 0), min(column + ring, columns - 1) + 1):
                step = 1 if abs(i - column) == ring else 2 * ring
                for j in range(row - ring, row + ring + 1, step):
                    for spare_x, spare_y in buckets.get((i, j), ()):
                        distance = abs(x - spare_x) + abs(y - spare_y)
                        if distance < best:
                            best = distance
            covered = column - ring <= 0 and row - ring <= 0 and column + ring >= columns - 1 and row + ring >= rows - 1
            if best <= ring * size or covered:
                break
            ring += 1
        if best > worst[0]:
            worst = (best, name)
    return worst


def main():
    parser = argparse.ArgumentParser(description="distance from the design's cells to the nearest spare of each kind")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=LEF)
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("--taken", nargs="*", default=[], help="spares that a metal change has put to use")
    arguments = parser.parse_args()

    lines = []
    rows = []

    def finish(summary):
        lines.append(summary)
        print("\n".join(lines))
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write(f"{'kind':<10} {'spares':>6} {'max_um':>8}  worst cell\n")
                for kind, count, distance, name in rows:
                    report.write(f"{kind:<10} {count:>6} {distance:>8}  {name}\n")
                report.write(f"\n{summary}\n")
        return 0 if summary.startswith("PASS") else 1

    try:
        try:
            units, components = read_components(arguments.def_file)
        except OSError as error:
            raise CheckError(f"can't read the DEF ({error.strerror}: {arguments.def_file})")
        try:
            sizes = read_lef(arguments.lef)
        except OSError as error:
            raise CheckError(f"can't read the LEF ({error.strerror}: {arguments.lef})")
        names = {name for name, *_ in components}
        missing = [name for name in arguments.taken if name not in names]
        if missing:
            raise CheckError(f"taken spares not in the DEF: {', '.join(missing[:5])}")
        design, spares = centres(components, units, sizes, set(arguments.taken))
        if not design:
            raise CheckError(f"no design standard cells in {arguments.def_file}")
    except CheckError as error:
        return finish(f"FAIL spare reach: {error}")

    # search box over every cell and spare
    points = [(x, y) for name, x, y in design] + [point for kind in spares.values() for point in kind]
    box = (min(x for x, y in points), min(y for x, y in points), max(x for x, y in points), max(y for x, y in points))

    kinds = list(dict.fromkeys(arguments.kinds))
    limit = f"{arguments.limit:g}"
    absent = []
    over = []
    farthest = (-1.0, None, None)
    for kind in kinds:
        if not spares.get(kind):
            absent.append(kind)
            rows.append((kind, 0, "-", "-"))
            lines.append(f"FAIL  spare reach {kind}: no spare (limit {limit}), 0 spares")
            continue
        distance, name = reach(design, spares[kind], box)
        verdict = "PASS" if distance <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            over.append(f"{kind} {distance:.1f} um")
        if distance > farthest[0]:
            farthest = (distance, kind, name)
        rows.append((kind, len(spares[kind]), f"{distance:.1f}", name))
        lines.append(f"{verdict}  spare reach {kind}: {distance:.1f} um (limit {limit}), {len(spares[kind])} spares, worst from {name}")

    failures = []
    if absent:
        failures.append(f"no spare of {', '.join(absent)}")
    if over:
        failures.append(f"over {limit} um: {', '.join(over)}")
    if failures:
        return finish(f"FAIL spare reach: {'; '.join(failures)}")
    return finish(f"PASS spare reach: {len(kinds)} kinds within {limit} um of {len(design)} design cells, "
                  f"farthest {farthest[1]} at {farthest[0]:.1f} um from {farthest[2]}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spare reach: the check could not run ({type(error).__name__}: {error})")
        sys.exit(1)
