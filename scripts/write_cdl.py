#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="LVS netlist of the block from its Verilog netlist with supplies")
parser.add_argument("netlist", help="netlist with supply pins (write_verilog -include_pwr_gnd)")
parser.add_argument("output", help="CDL file to write")
parser.add_argument("--design", default="design.json")
args = parser.parse_args()

design = json.load(open(args.design))
top = design["top"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cell_netlists = [os.path.join(kit, "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")]
cell_netlists += [os.path.join(kit, "sg13g2_sram", "cdl", macro + ".cdl") for macro in design["macros"]]


def fail(message):
    sys.exit(f"FAIL  {message}")


# subcircuit pins of the kit's cells and macros, in their own order
subckt_pins = {}
for path in cell_netlists:
    text = re.sub(r"\n\+", " ", open(path).read())
    for line in text.splitlines():
        words = line.split()
        if words and words[0].upper() == ".SUBCKT":
            subckt_pins[words[1]] = words[2:]

# verilog tokens: escaped names run to the next blank
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(args.netlist).read(), flags=re.S)
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}:;,.=]", text)
position = 0


def take(expected=None):
    global position
    token = tokens[position]
    if expected is not None and token != expected:
        fail(f"netlist: '{expected}' expected, '{token}' found after {' '.join(tokens[max(0, position - 8):position])}")
    position += 1
    return token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def peek():
    return tokens[position]


# module header, declarations and instances
take("module")
if name_of(take()) != top:
    fail(f"netlist: module {top} expected")
take("(")
port_order = []
while peek() != ")":
    port_order.append(name_of(take()))
    if peek() == ",":
        take()
take(")")
take(";")

ranges = {}
directions = {}
instances = []
while peek() != "endmodule":
    keyword = take()
    if keyword in ("input", "output", "inout", "wire"):
        bits = None
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            bits = (high, low)
        while True:
            name = name_of(take())
            if bits:
                ranges[name] = bits
            if keyword != "wire":
                directions[name] = keyword
            if take() == ";":
                break
    elif keyword == "assign":
        fail("netlist: assign statements are not expected in a routed netlist")
    else:
        master = keyword
        instance = name_of(take())
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = name_of(take())
            take("(")
            expression = []
            depth = 0
            while depth > 0 or peek() != ")":
                token = take()
                depth += {"{": 1, "}": -1}.get(token, 0)
                expression.append(token)
            take(")")
            connections[pin] = expression
            if peek() == ",":
                take()
        take(")")
        take(";")
        instances.append((master, instance, connections))


def bits_of(name):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expand(expression):
    # a net, a bit or part of a bus, a whole bus, or a concatenation of these, most significant first
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d+'", token):
            fail(f"netlist: constant {token} on a cell pin, where a tie cell is expected")
        name = name_of(token)
        if index + 1 < len(expression) and expression[index + 1] == "[":
            high = int(expression[index + 2])
            if expression[index + 3] == ":":
                low = int(expression[index + 4])
                index += 6
            else:
                low = high
                index += 4
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits += bits_of(name)
            index += 1
    return bits


# names in the deck
# only letters, digits and _ . / [ ] are kept, and a name that two nets or two instances would
# share gets a suffix
spice_names = {"net": {}, "instance": {}}
taken = {"net": set(), "instance": set()}
unconnected = 0


def spice_name(name, kind="net"):
    if name not in spice_names[kind]:
        clean = re.sub(r"[^\w./\[\]]", "_", name)
        base = clean
        count = 1
        while clean in taken[kind]:
            clean = f"{base}_{count}"
            count += 1
        taken[kind].add(clean)
        spice_names[kind][name] = clean
    return spice_names[kind][name]


signal_ports = [port for port in port_order if port not in ("VDD", "VSS")]
if len(signal_ports) != len(port_order) - 2:
    fail("netlist: the module has no VDD and VSS ports")
port_bits = [bit for port in signal_ports for bit in bits_of(port)] + ["VDD", "VSS"]
for bit in port_bits:
    if spice_name(bit) != bit:
        fail(f"port {bit} cannot keep its name in the deck")

lines = []
counts = {}
for master, instance, connections in instances:
    if master not in subckt_pins:
        fail(f"no subcircuit for {master} (instance {instance}) in the kit's cell netlists")
    pins = subckt_pins[master]
    buses = {}
    for pin in pins:
        match = re.match(r"(.+)<(\d+)>$", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    nets = {}
    for pin, expression in connections.items():
        bits = expand(expression)
        if pin in buses:
            order = sorted(buses[pin], reverse=True)
            if len(bits) != len(order):
                fail(f"{instance}/{pin}: {len(bits)} nets on {len(order)} pins")
            for bit, net in zip(order, bits):
                nets[f"{pin}<{bit}>"] = net
        elif len(bits) == 1 and pin in pins:
            nets[pin] = bits[0]
        elif bits:
            fail(f"{instance}/{pin}: no such pin of {master}, or {len(bits)} nets on one pin")
    for supply in pins:
        if supply in ("VDD", "VSS", "VDD!", "VDDARRAY!", "VSS!") and supply not in nets:
            fail(f"{instance}: supply pin {supply} is not connected")
    row = []
    for pin in pins:
        if pin in nets:
            row.append(spice_name(nets[pin]))
        else:
            unconnected += 1
            row.append(spice_name(f"unconnected_{unconnected}"))
    lines.append(["X" + spice_name(instance, "instance")] + row + [master])
    counts[master] = counts.get(master, 0) + 1


def wrapped(words):
    out = []
    line = ""
    for word in words:
        if line and len(line) + len(word) > 100:
            out.append(line)
            line = "+"
        line += (" " if line else "") + word
    out.append(line)
    return "\n".join(out)


with open(args.output, "w") as deck:
    deck.write(f"* {top} LVS netlist, written from {os.path.basename(args.netlist)}\n")
    for path in cell_netlists:
        deck.write(f'.INCLUDE "{path}"\n')
    deck.write("\n")
    deck.write(wrapped([".SUBCKT", top] + port_bits) + "\n")
    for row in lines:
        deck.write(wrapped(row) + "\n")
    deck.write(f".ENDS {top}\n")

print(f"cdl: {top} with {len(port_bits)} pins, {len(lines)} instances of {len(counts)} cells, "
      f"{unconnected} unconnected cell pins")
for master in sorted(counts):
    print(f"  {master} {counts[master]}")
