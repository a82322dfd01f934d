#!/usr/bin/env python3
# A copy of a level's GDS (A0's or B0's) with its first spare cell of the DEF moved one site to the east, which
# the XOR below M1 must report.
import argparse
import re
import sys

import klayout.db as kdb

SITE_UM = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

units = None
spare = None
with open(args.def_file) as def_file:
    for line in def_file:
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        found = re.match(r"\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            spare = found.groups()
            break
if units is None or spare is None:
    sys.exit(f"no units or no spare cell in {args.def_file}")
name, master, x, y = spare
place = kdb.DPoint(int(x) / units, int(y) / units)

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
nearest = None
for inst in top.each_inst():
    if inst.cell.name != master:
        continue
    corner = inst.dbbox().p1
    gap = abs(corner.x - place.x) + abs(corner.y - place.y)
    if nearest is None or gap < nearest[0]:
        nearest = (gap, inst)
if nearest is None or nearest[0] > 0.5:
    sys.exit(f"no instance of {master} at {place} in {args.gds}")
top.transform(nearest[1], kdb.DTrans(SITE_UM, 0.0))
layout.write(args.out)
print(f"moved {name} ({master}) at {place} by {SITE_UM} um in {args.out}")
