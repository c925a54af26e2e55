"""Bad case of flow/drc_windows.py: two window files of one draw whose shapes lie in the same 10 um window.

Usage: python drc_window_twice.py FOLDER (with the klayout module). It writes FOLDER/window0.gds and window1.gds, each
a die of 271.296 x 172.8 um (28 x 18 windows) with 100 small squares in the middle of column 5, row 7;
drc_windows.py must refuse to list both as windows of one draw.
"""

import sys

import klayout.db as db

folder = sys.argv[1]
pitch_x, pitch_y = 271.296 / 28, 172.8 / 18
for number in (0, 1):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("xcq_engine")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 271.296, 172.8))
    metal = layout.layer(20, 0)
    for step in range(100):
        x = 5.5 * pitch_x - 3.0 + 6.0 * (step % 10) / 9 + 0.1 * number
        y = 7.5 * pitch_y - 3.0 + 6.0 * (step // 10) / 9
        top.shapes(metal).insert(db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1))
    layout.write(f"{folder}/window{number}.gds")
