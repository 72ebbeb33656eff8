#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="the abstract and the GDS read in KLayout, against each other")
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--top", default="gatehouse_crx")
args = parser.parse_args()

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
tech_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
chip_layer = "TopMetal2"
failures = []

# the abstract, with the kit's layer map, so that its pins and blockages land on the GDS layers
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [tech_lef]
config.produce_lef_pins = True
config.pin_property_name = "pin"
options.lefdef_config = config
abstract = db.Layout()
abstract.read(args.lef, options)
macro = abstract.cell(args.top)
if macro is None:
    sys.exit(f"FAIL  no macro {args.top} in {args.lef}")


outline = None
pins = []
blocked = {}
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    layer_name = info.name.split(".")[0]
    if info.name == "OUTLINE":
        outline = macro.bbox_per_layer(index)
    for shape in macro.shapes(index).each():
        if info.name.endswith(".PIN/LEFPIN"):
            pins.append((shape.property("pin"), layer_name, info.layer, shape.box))
        elif info.name.endswith(".LEFOBS"):
            blocked[layer_name] = blocked.get(layer_name, db.Region()) + db.Region(shape.box)
if outline is None:
    sys.exit(f"FAIL  no outline of {args.top} in {args.lef}")

# the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL  no cell {args.top} in {args.gds}")
boundary = layout.layer(189, 4)
die = top.bbox_per_layer(boundary)
dbu_ratio = abstract.dbu / layout.dbu


def scaled(box):
    return box.transformed(db.ICplxTrans(dbu_ratio))


if scaled(outline) != die:
    failures.append(f"abstract outline {outline} against the GDS boundary {die}")
if (die + top.bbox()) != die:
    failures.append(f"GDS shapes reach {top.bbox()}, outside the boundary {die}")

# every blockage covers the die on Metal1 to TopMetal1, and nothing of the block is on TopMetal2
for name in routing_layers:
    region = blocked.get(name, db.Region())
    if not (db.Region(outline) - region).is_empty():
        failures.append(f"{name} is not blocked over the whole block")
if chip_layer in blocked:
    failures.append(f"{chip_layer} is blocked")
chip_drawing = layout.layer(134, 0)
used = db.Region(top.begin_shapes_rec(chip_drawing))
if not used.is_empty():
    failures.append(f"the GDS has {used.count()} shapes on {chip_layer}")

# each pin of the abstract is a pin of the GDS with its name on the same layer, and signal pins lie
# on the die edge
gds_pins = {}
labels = {}
for layer_number in sorted({pin[2] for pin in pins}):
    gds_pins[layer_number] = db.Region(top.shapes(layout.layer(layer_number, 2)))
    labels[layer_number] = [(text.text_string, text.text_pos) for text in
                            top.shapes(layout.layer(layer_number, 25)).each() if text.is_text()]
sides = {}
for name, layer_name, layer_number, box in pins:
    box = scaled(box)
    covered = (db.Region(box) - gds_pins[layer_number]).is_empty()
    # the GDS labels a supply net once, on one of its straps
    supply = name in ("VDD", "VSS")
    named = any(text == name and (supply or box.contains(position)) for text, position in labels[layer_number])
    if not covered or not named:
        failures.append(f"pin {name} on {layer_name} at {box} has no GDS pin of that name")
    if supply:
        side = "strap"
    elif box.left == die.left:
        side = "west"
    elif box.right == die.right:
        side = "east"
    elif box.bottom == die.bottom:
        side = "south"
    elif box.top == die.top:
        side = "north"
    else:
        side = "inside"
        failures.append(f"pin {name} at {box} is not on the die edge")
    sides.setdefault((side, layer_name), []).append(name)

print(f"abstract {args.lef}: {len(pins)} pin shapes, blocked {', '.join(sorted(blocked))}")
print(f"GDS {args.gds}: boundary {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um")
for (side, layer_name), members in sorted(sides.items()):
    print(f"  {side:6} {layer_name:9} {len(members):4}  {' '.join(sorted(set(members)))[:90]}")
if failures:
    for failure in failures[:10]:
        print(f"FAIL  {failure}")
    sys.exit(1)
print(f"PASS  abstract and GDS agree on outline, {len(pins)} pins and blockages")
