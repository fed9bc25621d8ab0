#!/usr/bin/env python3
"""Bad input for the strict antenna check"""
import sys

import klayout.db as db

# Draw one gate whose poly is joined by a contact to a 200 x 200 um Metal1 plate
# with no diode, far over every antenna ratio.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.935, -0.5, 1.065, 2.0)
box(5, 0.75, 2.0, 1.25, 2.5)
box(6, 0.92, 2.17, 1.08, 2.33)
box(8, 0.0, 2.0, 200.0, 202.0)
layout.write(sys.argv[1])
print(f"antenna_gate: wrote {sys.argv[1]}")
