#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the repository's root."""
import json
import sys

copy, output = sys.argv[1:3]
design = json.load(open(f'{copy}/design.json'))
design['files'] = [f'{copy}/{path}' for path in design['files']]
design['inc'] = [f'{copy}/{path}' for path in design['inc']]
design['model'] = f'{copy}/{design["model"]}'
bench = design['bench']
bench['files'] = [f'{copy}/{path}' for path in bench['files']]
bench['inc'] = [f'{copy}/{path}' for path in bench['inc']]
bench['data'] = [f'{copy}/{path}' for path in bench['data']]

# the bench runs from the root and reads its cases from the copy
bench['plusargs'] = [f'{plusargs} +cases={copy}/tests/cases/bench/' for plusargs in bench['plusargs']]
json.dump(design, open(output, 'w'), indent=2)
print(f'design: {len(design["files"])} files and {len(bench["plusargs"])} bench runs from {copy}')
