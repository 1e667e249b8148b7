#!/usr/bin/env python3
"""Writes the macro_gaps cases: clean.gds and wire_gap.gds in the folder given"""

import os
import sys

import klayout.db as db


def write(path, wire_gap_um):
    layout = db.Layout()
    layout.dbu = 0.00025
    m4 = layout.layer(40, 0)
    m4_pin = layout.layer(40, 251)
    um = lambda value: int(round(value / layout.dbu))

    # A macro edge as in the kit's abstract: a pin 24 nm from its own supply stripe
    macro = layout.create_cell("fakeram_256x128")
    macro.shapes(m4_pin).insert(db.Box(um(0.048), um(0.0), um(2.0), um(0.096)))
    macro.shapes(m4_pin).insert(db.Box(um(0.0), um(0.036), um(0.024), um(0.060)))
    macro.shapes(m4_pin).insert(db.Box(um(0.048), um(0.384), um(2.0), um(0.480)))

    top = layout.create_cell("hdmb")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Trans.M90, um(10.0), um(5.0))))
    # Route on the pin, running away from the macro
    top.shapes(m4).insert(db.Box(um(10.0 - 0.012), um(5.036), um(13.0), um(5.060)))
    if wire_gap_um is not None:
        # A wire whose end faces the second stripe's end
        top.shapes(m4).insert(db.Box(um(10.0 - 0.048 + wire_gap_um), um(5.396), um(13.0), um(5.420)))
    layout.write(path)


folder = sys.argv[1]
write(os.path.join(folder, "clean.gds"), None)
write(os.path.join(folder, "wire_gap.gds"), 0.030)
