#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Clipped GDS and a copy with one cell moved
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--move", type=float, default=3.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
clip_index = layout.clip(top.cell_index(), db.DBox(*args.box))
clip = layout.cell(clip_index)
clip.name = top.name + "_clip"

options = db.SaveLayoutOptions()
options.select_cell(clip_index)
layout.write(f"{args.out}/clip.gds", options)

# The first logic cell inside the box, not a fill, decap, tap or tie
candidates = [instance for instance in clip.each_inst()
              if re.search(r"__(?!fill|decap|tapvpwrvgnd|conb|diode)\w+_\d+$", instance.cell.name)]
if not candidates:
    sys.exit(f"make_case: no logic cell in the box {args.box}")
moved = min(candidates, key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
moved.transform(db.Trans(db.Vector(round(args.move / layout.dbu), 0)))
layout.write(f"{args.out}/moved.gds", options)
print(f"make_case: {clip.name} of {args.box}, {moved.cell.name} moved {args.move} um east")
