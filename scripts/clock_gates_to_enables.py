import argparse
import re
import sys

ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe"}
FLIP_FLOP = re.compile(r"  cell (\$\w*dff\w*) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()
    clock = "\\" + arguments.clock

    # the gate cell reads as CLK & (GATE | SCE), so each gated clock is an $and of the clock and its enable
    cells = re.split(r"(?m)^(?=  (?:cell|attribute|wire|connect|process|memory|end\b))", open(arguments.source).read())
    gated = {}
    for cell in cells:
        if cell.startswith("  cell $and "):
            ports = dict(re.findall(r"connect \\(A|B|Y) (.+)", cell))
            for clock_pin, enable_pin in (("A", "B"), ("B", "A")):
                if ports.get(clock_pin) == clock:
                    gated[ports["Y"]] = ports[enable_pin]

    # a latch-based gate passes an edge exactly when its enable is high at that edge, as an enable does
    moved = 0
    for index, cell in enumerate(cells):
        kind = FLIP_FLOP.match(cell)
        if not kind:
            continue
        clock_pin = re.search(r"connect \\CLK (.+)", cell)
        if clock_pin.group(1) == clock:
            continue
        if clock_pin.group(1) not in gated or kind.group(1) not in ENABLE_TYPES:
            sys.exit(f"FAIL  {kind.group(1)} on {clock_pin.group(1)} is neither on {clock} nor behind a gate")
        cell = cell.replace(f"  cell {kind.group(1)} ", f"  cell {ENABLE_TYPES[kind.group(1)]} ", 1)
        cell = cell.replace(clock_pin.group(0), f"connect \\CLK {clock}\n    connect \\EN {gated[clock_pin.group(1)]}")
        cell = cell.replace("    parameter \\CLK_POLARITY", "    parameter \\EN_POLARITY 1\n    parameter \\CLK_POLARITY", 1)
        cells[index] = cell
        moved += 1

    open(arguments.target, "w").write("".join(cells))
    print(f"{moved} flip-flops moved from gated clocks to enables")


if __name__ == "__main__":
    main()
