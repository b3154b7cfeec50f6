#!/usr/bin/env python3
"""Table of standard cells and area by kind across a layout's saved stages (flow/stage_cells.tcl rows)."""

import collections
import sys

stages = []
table = collections.defaultdict(dict)
for line in open(sys.argv[1]):
    stage, kind, cells, area = line.rstrip("\n").split("\t")
    if stage not in stages:
        stages.append(stage)
    table[kind][stage] = (int(cells), float(area))

print("kind".ljust(14) + "".join(stage[:18].rjust(19) for stage in stages))
for kind in sorted(table):
    print(kind.ljust(14) + "".join(("%d / %.0f" % table[kind].get(stage, (0, 0))).rjust(19) for stage in stages))
print("cells".ljust(14) + "".join(str(sum(table[k].get(s, (0, 0))[0] for k in table)).rjust(19) for s in stages))
print("area um2".ljust(14) + "".join(("%.0f" % sum(table[k].get(s, (0, 0))[1] for k in table)).rjust(19) for s in stages))
