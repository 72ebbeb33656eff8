#!/usr/bin/env python3
"""Per-group histograms of the shift clock arrivals written by scripts/group_arrivals.tcl."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="CSV from group_arrivals.tcl")
    parser.add_argument("--step", type=float, required=True, help="tester stagger between groups, ns")
    parser.add_argument("--bin", type=float, default=0.05, help="histogram bin, ns")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.arrivals) as source:
        for row in csv.DictReader(source):
            group = int(row["group"])
            if group < 0:
                sys.exit(f"{row['instance']} is on no scan clock")
            edge = group * args.step
            groups[group].append((float(row["late_ns"]) - edge, float(row["early_ns"]) - edge))
    if sorted(groups) != [0, 1, 2, 3]:
        sys.exit(f"groups found: {sorted(groups)}")

    # arrivals from each group's own edge, late and early, in bins of --bin ns
    low = min(early for arrivals in groups.values() for _, early in arrivals)
    high = max(late for arrivals in groups.values() for late, _ in arrivals)
    first = int(low / args.bin)
    last = int(high / args.bin)
    print(f"Clock arrival from the group's own edge, flip-flops per {args.bin * 1000:.0f} ps bin")
    print()
    header = ["bin (ns)"] + [f"G{g} late" for g in range(4)] + [f"G{g} early" for g in range(4)]
    rows = []
    for index in range(first, last + 1):
        start = index * args.bin
        counts = [sum(1 for late, _ in groups[g] if int(late / args.bin) == index) for g in range(4)]
        counts += [sum(1 for _, early in groups[g] if int(early / args.bin) == index) for g in range(4)]
        rows.append([f"{start:.2f}"] + [str(count) if count else "" for count in counts])
    widths = [max(len(header[c]), *(len(r[c]) for r in rows)) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.rjust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.rjust(w) for cell, w in zip(row, widths)))
    print(rule)
    print()
    for g in range(3):
        latest = max(late for late, _ in groups[g]) + g * args.step
        earliest = min(early for _, early in groups[g + 1]) + (g + 1) * args.step
        print(f"G{g} to G{g + 1}: latest G{g} {latest:.3f} ns, earliest G{g + 1} {earliest:.3f} ns, "
              f"spacing {earliest - latest:.3f} ns")


if __name__ == "__main__":
    main()
