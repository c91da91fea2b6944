#!/usr/bin/env python3
"""Writes the layout of the check_sram_bars cases: a top cell with one empty
fakeram_32x46 cell placed at (10, 20) um, mirrored about the x axis, as a
slice places its SRAMs. Usage: sram_bars_layout.py OUT.gds"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case_top")
sram = layout.create_cell("fakeram_32x46")
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.M0, db.Vector(10000, 20000))))
layout.write(sys.argv[1])
