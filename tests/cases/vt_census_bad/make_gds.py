#!/usr/bin/env python3
"""Layout with an SLVT cell for the census check"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("census_case")
outline = layout.layer(235, 5)

# Draw three cell outlines and place them in a row
for index, name in enumerate(["DFFHQNx1_ASAP7_75t_R", "INVx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_SL"]):
    cell = layout.create_cell(name)
    cell.shapes(outline).insert(db.Box(0, 0, 540, 270))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(index * 1000, 0))))

layout.write(sys.argv[1])
print("make_gds: wrote %s" % sys.argv[1])
