"""Write a GDS with one gate whose only net is a 10 x 10 um Metal1 plate, and no diode.

The plate is about 1500 times the gate's area, far over the antenna limit, so the strict
antenna check must fail on it.   python3 antenna_long_wire.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 1.0, 0.5)        # Activ
box(5, 0.45, -0.3, 0.58, 1.5)     # GatPoly across it: a 0.13 x 0.5 um gate
box(5, 0.3, 1.2, 0.73, 1.6)       # poly landing
box(6, 0.43, 1.31, 0.59, 1.47)    # Cont onto the poly
box(8, 0.0, 1.0, 10.0, 11.0)      # Metal1 plate
layout.write(sys.argv[1])
