#!/usr/bin/env python3
"""Change list of release 1.3: the cones of release 1.2's change list script, with the revision tie
cells taken as cut points, so that the value that they give is not folded back into logic."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

REVISION_TIE = re.compile(r'.*\.u_revision\.g_bit\[\d+\]\.u_(high|low)$')

plain_kind = cones.Netlist.kind


def kind(self, name):
    if REVISION_TIE.match(name):
        return 'tie'
    return plain_kind(self, name)


def is_cut(self, name):
    return self.kind(name) in ('register', 'gate', 'macro', 'tie')


cones.Netlist.kind = kind
cones.Netlist.is_cut = is_cut

if __name__ == '__main__':
    cones.main()
