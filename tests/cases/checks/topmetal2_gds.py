#!/usr/bin/env python3
import sys

import klayout.db as db

# a small top cell with one TopMetal2 square and one Metal1 square
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[1])
