"""Bad case of flow/drc_windows.py: a window file whose shapes are centred on a line of the 10 um window grid.

Usage: python drc_window_undecided.py FOLDER (with the klayout module). It writes FOLDER/window0.gds, a die of
271.296 x 172.8 um (28 x 18 windows of 9.689 x 9.6 um) with 100 small squares around x = 96.891 um, the line
between columns 9 and 10; drc_windows.py must refuse to place that window.
"""

import sys

import klayout.db as db

folder = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("xcq_engine")
boundary = layout.layer(235, 0)
metal = layout.layer(20, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 271.296, 172.8))
line = 271.296 / 28 * 10
for step in range(100):
    x = line - 2.0 + 4.0 * (step % 10) / 9
    y = 150.0 + 0.8 * (step // 10)
    top.shapes(metal).insert(db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1))
layout.write(f"{folder}/window0.gds")
