#!/usr/bin/env python3
"""Sign-off configuration and design description for one mutant of release 1.4's own logic: the
patched copy with the mutant applied, and only the bench runs that the mutants are aimed at."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument('config')
parser.add_argument('--design', required=True, help="design.json of the mutant's copy, rewritten in place")
parser.add_argument('--runs', nargs='+', required=True)
parser.add_argument('--output', required=True)
args = parser.parse_args()

design = json.load(open(args.design))
kept = [plusargs for plusargs in design['bench']['plusargs']
        if re.match(r'\+test=(\S+)', plusargs).group(1) in args.runs]
if len(kept) != len(args.runs):
    raise SystemExit(f'mutant: bench runs {args.runs} not all in {args.design}')
design['bench']['plusargs'] = kept
json.dump(design, open(args.design, 'w'), indent=2)

text = open(args.config).read()
text, count = re.subn(r'^design = .*$', f'design = "{args.design}"', text, flags=re.M)
if count != 1:
    raise SystemExit(f'mutant: no design line in {args.config}')
open(args.output, 'w').write(text)
