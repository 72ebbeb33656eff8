#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser(description="power view of the block from the power runs of each load and corner")
parser.add_argument("runs", nargs="+", help="results of flow/power_view.tcl")
parser.add_argument("--layout", required=True, help="routed DEF that the runs read")
parser.add_argument("--activity", required=True, help="activity of the sign-off workload run")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


runs = []
for path in args.runs:
    run = {"taps": [], "drops": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "tap_ma":
            run["taps"].append((words[1], float(words[2]), float(words[3]), float(words[4]), float(words[5]),
                                float(words[6])))
        elif words[0] == "drop_mv":
            run["drops"][words[1]] = float(words[2])
        elif words[0] in ("load", "corner"):
            run[words[0]] = words[1]
        else:
            run[words[0]] = float(words[1])
    if len(run["taps"]) != 12 or set(run["drops"]) != {"VDD", "VSS"}:
        sys.exit(f"FAIL  {path} is incomplete")
    runs.append(run)

# the sign-off command records which run gave the activity beside it
workload = "no sign-off report beside it"
report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.activity))), "report.json")
if os.path.exists(report):
    items = json.load(open(report)).get("checks", {}).get("power", {}).get("items", [])
    texts = [item["text"] for item in items if item.get("name") == "total"]
    if texts:
        workload = f"sign-off power check: {texts[0]}"

# the worst corner of a load draws the most current
worst = {}
for run in runs:
    current = run["power_mw"] / run["supply_v"]
    if run["load"] not in worst or current > worst[run["load"]][0]:
        worst[run["load"]] = (current, run["corner"])

lines = [
    "gatehouse_crx power view",
    "",
    f"layout      {args.layout} (sha256 {digest(args.layout)})",
    f"receive     activity of the sign-off workload run on the final netlist, {args.activity}",
    f"            (sha256 {digest(args.activity)}), {workload}",
    "shift       every scan flip-flop at its group clock (20 ns), 0.5 transitions per cycle on each scan",
    "            flip-flop output and scan_in, scan_mode, scan_en and the resets high, SRAM enables low",
    "taps        current at the load's own power through the chip's six taps of each net, from the [power]",
    "            sources of signoff/gatehouse_crx.toml; the grid analysis feeds each tap at the nearest",
    "            TopMetal1 node, given under node",
    "drop        worst static drop at a cell supply pin at 1.25 times the load, against each corner's supply",
    "estimates   every figure includes the 13 SRAM macros through their Liberty models, which give a fixed",
    "            energy per access and no leakage, so every figure is an estimate; macro_mw is their share",
    "",
    f"{'load':8} {'corner':6} {'supply_v':>8} {'power_mw':>9} {'leakage_mw':>10} {'macro_mw':>9} "
    f"{'VDD_drop_mv':>11} {'VDD_drop_%':>10} {'VSS_drop_mv':>11} {'VSS_drop_%':>10}  worst",
]
order = {"receive": 0, "shift": 1}
corners = {"typ": 0, "slow": 1, "fast": 2}
runs.sort(key=lambda run: (order.get(run["load"], 9), corners.get(run["corner"], 9)))
for run in runs:
    vdd = run["drops"]["VDD"]
    vss = run["drops"]["VSS"]
    supply = run["supply_v"]
    mark = "yes" if worst[run["load"]][1] == run["corner"] else ""
    lines.append(f"{run['load']:8} {run['corner']:6} {supply:8.2f} {run['power_mw']:9.2f} {run['leakage_mw']:10.4f} "
                 f"{run['macro_mw']:9.2f} {vdd:11.2f} {vdd / 10 / supply:10.3f} {vss:11.2f} {vss / 10 / supply:10.3f}  "
                 f"{mark}")
lines += ["", f"{'load':8} {'corner':6} {'net':4} {'tap_x_um':>9} {'tap_y_um':>9} {'node_x_um':>9} {'node_y_um':>9} "
          f"{'current_ma':>10}"]
for run in runs:
    for net, x, y, node_x, node_y, current in run["taps"]:
        lines.append(f"{run['load']:8} {run['corner']:6} {net:4} {x:9.2f} {y:9.2f} {node_x:9.2f} {node_y:9.2f} "
                     f"{current:10.3f}")

with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"power view: {len(runs)} runs, worst corner " +
      ", ".join(f"{load} {corner}" for load, (current, corner) in sorted(worst.items())))
