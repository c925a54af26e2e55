# Picture of the ECO: release 1.0's cells in grey, the ECO's new cells by kind, and the new scan links
# Run as: klayout -zz -rd start=DEF -rd def=DEF -rd lefs="FILES" -rd out=FILE.png -rd width=PIXELS -r flow/picture_eco.py
import os
import re
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pictures import DARK, cell_sizes, draw_frame, draw_label, placed_cell, save_picture

# New cells by kind, first match wins
kinds = [
    ("flag registers", r"u_kernel\.(batch|energy)_flags", 0xd62728),
    ("scan-link buffers", r"eco_clamp_scan", 0x1f77b4),
    ("hold buffers", r"eco_clamp_hold", 0x2ca02c),
    ("tap buffers", r"eco_clamp_tap_", 0xff7f0e),
    ("flag logic", r".", 0x9467bd),
]
start_colour = 0xd9d9d9

# A new cell is about one site row high, a few pixels at this scale, so it is drawn as a square of marker_um.
marker_um = 2.4

sizes, blocks = cell_sizes(lefs)


def read_cells(path):
    scale = 1000.0
    die = None
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            cell = placed_cell(line, sizes, scale)
            if cell is not None:
                name, master, box = cell
                cells[name.replace("\\", "")] = (box, master in blocks)
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed cell")
    return die, cells


die, start_cells = read_cells(start)
die_final, final_cells = read_cells(globals()["def"])
if die_final != die:
    raise SystemExit("the two layouts have different dies")
new_names = sorted(set(final_cells) - set(start_cells))
if not new_names:
    raise SystemExit("the ECO's layout has no new cell")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xcq_engine_eco")
start_layer = layout.layer(99, 0)
memory_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)
frame_layer = layout.layer(202, 0)
# The later layer is drawn on top, so the flag registers come last.
kind_layers = [layout.layer(100 + len(kinds) - index, 0) for index in range(len(kinds))]

grey = db.Region()
for name, (box, block) in final_cells.items():
    if block:
        top.shapes(memory_layer).insert(box)
    elif name in start_cells:
        grey.insert(box.to_itype(layout.dbu))
top.shapes(start_layer).insert(grey.merged())

counts = Counter()
for name in new_names:
    box = final_cells[name][0]
    index = next(index for index, (_, pattern, _) in enumerate(kinds) if re.match(pattern, name))
    counts[index] += 1
    centre = box.center()
    top.shapes(kind_layers[index]).insert(db.DBox(centre.x - marker_um / 2, centre.y - marker_um / 2,
                                                  centre.x + marker_um / 2, centre.y + marker_um / 2))

draw_frame(top, frame_layer, die)

# Legend below the die
label_size = 3.0
swatch = label_size * 1.4
pitch = die.width() / len(kinds)
for index, (name, _, _) in enumerate(kinds):
    x = die.left + index * pitch
    y = die.bottom - 2 * swatch
    top.shapes(kind_layers[index]).insert(db.DBox(x, y, x + swatch, y + swatch))
    draw_label(layout, top, label_layer, f"{name} ({counts[index]})", x + swatch * 1.4, y + (swatch - label_size) / 2,
               label_size)

styles = {kind_layers[index]: (colour, 0x000000, 1) for index, (_, _, colour) in enumerate(kinds)}
styles[start_layer] = (start_colour, start_colour, 1)
styles[memory_layer] = (0xffffff, DARK, 2)
pixels, height = save_picture(layout, top, styles, out, width)
print("picture", out, pixels, "x", height, "with", len(new_names), "new cells of", len(final_cells))
for index, (name, _, _) in enumerate(kinds):
    print("  %-18s %4d" % (name, counts[index]))
