#!/usr/bin/env python3
"""Deliberate fault: a logic cell put in place of a decap cell of the same width in a routed DEF."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r'^    - (\S+) sg13g2_decap_4 (\+ SOURCE DIST )?\+ PLACED \( (\d+) (\d+) \) (\S+) ;', text, re.M)
if not match:
    raise SystemExit('fault: no sg13g2_decap_4 in the DEF')
name = match.group(1)
planted = match.group(0).replace(f'- {name} sg13g2_decap_4', f'- {name} sg13g2_inv_2', 1)
open(path, 'w').write(text.replace(match.group(0), planted, 1))
print(f'fault: {name} at ({match.group(3)}, {match.group(4)}) is now an sg13g2_inv_2')
