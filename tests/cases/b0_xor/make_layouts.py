#!/usr/bin/env python3
"""Small GDS pairs for the layout XOR: one moves an M2 wire (passes), one an M1 wire (fails)"""
import os
import sys

import klayout.db as db


def write(path, m1_shift, m2_shift):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hdmb")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 18, 200))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 1000)))
    top.shapes(layout.layer(19, 0)).insert(db.Box(2000 + m1_shift, 0, 2018 + m1_shift, 400))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 500 + m2_shift, 3000, 518 + m2_shift))
    top.shapes(layout.layer(21, 0)).insert(db.Box(990, 500, 1008, 518))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "a0.gds"), 0, 0)
write(os.path.join(folder, "b0_m2.gds"), 0, 72)
write(os.path.join(folder, "b0_m1.gds"), 36, 0)
