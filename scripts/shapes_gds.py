"""A small GDS from a list of rectangles, for the bad inputs of a layout check.

    python3 shapes_gds.py CASE.txt OUT.gds

Each line of CASE.txt that is not empty or a comment ('#') is
"LAYER X0 Y0 X1 Y1", with LAYER one of the names below and the corners in
um. The layout has one cell, "case", at the kit's 0.25 nm database unit.
"""

import sys

import klayout.db as db

# The kit's stream numbers (datatype 0)
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "V1": 21, "V2": 25}

case, out = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("case")
count = 0
with open(case) as lines:
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in LAYERS:
            sys.exit(f"shapes_gds: {case}:{number}: expected LAYER X0 Y0 X1 Y1, with LAYER in {sorted(LAYERS)}")
        x0, y0, x1, y1 = (float(field) for field in fields[1:])
        cell.shapes(layout.layer(LAYERS[fields[0]], 0)).insert(db.DBox(x0, y0, x1, y1))
        count += 1
if count == 0:
    sys.exit(f"shapes_gds: {case} has no rectangle")
layout.write(out)
print(f"shapes_gds: {count} rectangles from {case}")
