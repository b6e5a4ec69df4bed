import os
import sys

import klayout.db as db

# TopMetal2 lines drawn into a copy of a level's GDS. A line is x0 y0 x1 y1
# in um from a point 100 um inside the lower left corner of the top cell.
# Child lines go into a new cell, which is placed once at child_at from that
# point. The expected line gives the start of the spacing result.
TOPMETAL2 = db.LayerInfo(134, 0)
CASES = {
    "wide_pair_close": {
        "top": [(0, 0, 10, 200), (13, 0, 23, 200)],
        "expect": "FAIL TopMetal2 wide spacing: 1 pairs",
    },
    "wide_beside_narrow": {
        "top": [(0, 0, 10, 200), (13, 50, 15, 150)],
        "expect": "FAIL TopMetal2 wide spacing: 1 pairs",
    },
    "wide_pair_across_cells": {
        "top": [(0, 0, 10, 200)],
        "child": [(0, 0, 10, 200)],
        "child_at": (13, 0),
        "expect": "FAIL TopMetal2 wide spacing: 1 pairs",
    },
    "wide_pair_at_spacing": {
        "top": [(0, 0, 10, 200), (15, 0, 25, 200)],
        "expect": "PASS TopMetal2 wide spacing: 0 pairs",
    },
    "pair_at_width": {
        "top": [(0, 0, 5, 200), (8, 0, 13, 200)],
        "expect": "PASS TopMetal2 wide spacing: 0 pairs",
    },
    "wide_pair_short_run": {
        "top": [(0, 0, 10, 200), (13, 150, 23, 350)],
        "expect": "PASS TopMetal2 wide spacing: 0 pairs",
    },
}

case = CASES[os.environ["DAMAGE_CASE"]]
level = os.environ["DAMAGE_LEVEL"]
layout = db.Layout()
layout.read(os.environ["DAMAGE_INPUT"])
top = layout.cell(level)
if top is None:
    sys.exit(f"no cell {level}")
layer = layout.layer(TOPMETAL2)
origin = top.dbbox().p1 + db.DVector(100, 100)

for x0, y0, x1, y1 in case["top"]:
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1).moved(origin.x, origin.y))

if "child" in case:
    child = layout.create_cell("topmetal2_damage")
    for x0, y0, x1, y1 in case["child"]:
        child.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    x, y = case["child_at"]
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(origin.x + x, origin.y + y)))

layout.write(os.environ["DAMAGE_OUTPUT"])
print(f"EXPECT {case['expect']}")
