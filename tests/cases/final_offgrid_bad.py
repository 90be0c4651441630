"""Writes a GDS with one Metal1 pin shape 1 nm off the 5 nm grid in a cell of ours, for the
off-grid check's bad input (make final-bad-inputs)."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("offgrid_bad")
pin = layout.layer(8, 2)
top.shapes(pin).insert(db.Box(1000, 1000, 1481, 1600))
layout.write(sys.argv[1])
