#!/usr/bin/env python3
"""Deliberate fault: one start cell moved by a site in an ECO's routed DEF (release 1.2's by default)."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else 'build/gatehouse_crx_mask/final.def'
text = open(path).read()
match = re.search(r'^    - (u_fft64\S+) (sg13g2_\S+) \+ PLACED \( (\d+) (\d+) \)', text, re.M)
if not match:
    raise SystemExit('fault: no placed cell of u_fft64 in the DEF')
name, master, x, y = match.groups()
moved = match.group(0).replace(f'( {x} {y} )', f'( {int(x) + 480} {y} )')
open(path, 'w').write(text.replace(match.group(0), moved, 1))
print(f'fault: {name} moved from x = {x} to {int(x) + 480}')
