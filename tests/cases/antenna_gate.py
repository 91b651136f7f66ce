"""Writes a small GDS for the antenna report's own cases: one gate whose
poly a contact joins to 100 um2 of Metal1 (a ratio of 500 over its
0.2 um2), and with 'diode' an n diffusion that the same Metal1 joins.

Usage: python antenna_gate.py OUT.gds CELL none|diode
"""
import sys

import klayout.db as db

out, name, kind = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(name)


def box(layer, datatype, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0, 0, 0, 2, 1)            # Activ
box(5, 0, 0.9, -0.5, 1.1, 2.2)   # GatPoly across it: a 0.2 x 1 um gate
box(6, 0, 0.92, 1.9, 1.08, 2.06)  # Cont on the poly over the field
box(8, 0, 0.8, 1.8, 200.8, 2.3)  # Metal1, 100 um2
if kind == "diode":
    box(1, 0, 50, 0, 52, 1)
    box(6, 0, 50.92, 0.42, 51.08, 0.58)
    box(8, 0, 50.8, 0.3, 51.2, 2.3)
layout.write(out)
