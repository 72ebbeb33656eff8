import argparse
import json
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("--name", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.base).read()
base = tomllib.loads(text)

# the release's except list names its own changes against release 1.2, none of which is a change
# against release 1.3, and the frozen check fails every except name that matches no change
includes = base["include"] if isinstance(base["include"], list) else [base["include"]]
includes = [path for path in includes if not path.endswith(".except.toml")]

# tables with the comment lines just above their header
blocks = [[]]
for line in text.splitlines(keepends=True):
    if line.startswith("["):
        comments = []
        while blocks[-1] and blocks[-1][-1].startswith("#"):
            comments.insert(0, blocks[-1].pop())
        blocks.append(comments)
    blocks[-1].append(line)


def header(block):
    for line in block:
        if line.startswith("["):
            return line.strip()
    return ""


# the release's own start and planted faults stay behind
kept = [block for block in blocks if header(block) not in ("[frozen]", "[[fault]]")]
output = []
for block in kept:
    name = header(block)
    for line in block:
        if name == "" and line.startswith("include ="):
            line = f"include = {json.dumps(includes)}\n"
        elif name == "" and line.startswith("name ="):
            line = f'name = "{args.name}"\n'
        elif name == "[files]" and line.startswith("def ="):
            line = f'def = "{args.def_file}"\n'
        elif name == "[files]" and line.startswith("gds ="):
            line = f'gds = "{args.gds}"\n'
        output.append(line)
text = "".join(output).rstrip("\n") + "\n"

keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
text += f"""
# a metal-only change on release 1.3's routed database
[frozen]
start = "{args.start}"
keep = {json.dumps(keep)}
reason = "the trial rewires one revision bit to its other tie cell and a spare buffer into a ring net, in metal alone: every cell, fill and decap included, keeps its master and place, so the base layers are kept as well as ports, pins, outline, placement and clock tree"
"""

config = tomllib.loads(text)
assert config["name"] == args.name and config["include"] == includes
assert config["files"]["def"] == args.def_file and config["files"]["gds"] == args.gds
assert config["frozen"]["start"] == args.start and "fault" not in config
open(args.output, "w").write(text)
