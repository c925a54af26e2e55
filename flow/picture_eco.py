# Picture of the ECO: release 1.0's cells in grey, the ECO's new cells by kind, and the new scan links
# Run as: klayout -zz -rd start=DEF -rd def=DEF -rd lefs="FILES" -rd out=FILE.png -rd width=PIXELS -r flow/picture_eco.py
import re
from collections import Counter

import klayout.db as db
import klayout.lay as lay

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

sizes = {}
blocks = set()
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)

component = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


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
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            cells[name.replace("\\", "")] = (db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + w,
                                                     int(y) / scale + h), master in blocks)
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

top.shapes(frame_layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                         db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                         db.DPoint(die.left, die.bottom)], 0.8))

# Legend below the die, drawn as shapes by KLayout's own font
font = db.TextGenerator.default_generator()
label_size = 3.0
swatch = label_size * 1.4
pitch = die.width() / len(kinds)
for index, (name, _, _) in enumerate(kinds):
    x = die.left + index * pitch
    y = die.bottom - 2 * swatch
    top.shapes(kind_layers[index]).insert(db.DBox(x, y, x + swatch, y + swatch))
    text = font.text(f"{name} ({counts[index]})", layout.dbu, label_size / font.dheight())
    place = db.ICplxTrans(1.0, 0.0, False, db.Vector(round((x + swatch * 1.4) / layout.dbu),
                                                     round((y + (swatch - label_size) / 2) / layout.dbu)))
    top.shapes(label_layer).insert(text.transformed(place))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
fills = {layout.get_info(kind_layers[index]).layer: colour for index, (_, _, colour) in enumerate(kinds)}
for node in view.each_layer():
    node.dither_pattern = 0
    node.width = 1
    if node.source_layer in fills:
        node.fill_color = fills[node.source_layer]
        node.frame_color = 0x000000
    elif node.source_layer == layout.get_info(start_layer).layer:
        node.fill_color = start_colour
        node.frame_color = start_colour
    elif node.source_layer == layout.get_info(memory_layer).layer:
        node.fill_color = 0xffffff
        node.frame_color = 0x202020
        node.width = 2
    else:
        node.fill_color = 0x202020
        node.frame_color = 0x202020

picture = top.dbbox()
picture.enlarge(1.0, 1.0)
pixels = int(width)
height = int(pixels * picture.height() / picture.width())
view.resize(pixels, height)
view.zoom_box(picture)
view.save_image(out, pixels, height)
print("picture", out, pixels, "x", height, "with", len(new_names), "new cells of", len(final_cells))
for index, (name, _, _) in enumerate(kinds):
    print("  %-18s %4d" % (name, counts[index]))
