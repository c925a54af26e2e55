# Placement picture with the cells coloured by unit, drawn by KLayout from the final DEF without a display
# Run as: klayout -zz -rd def=FILE -rd lefs="FILES" -rd out=FILE.png -rd width=PIXELS -r flow/picture_units.py
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pictures import DARK, cell_sizes, draw_frame, draw_label, label_length, placed_cell, save_picture

# Units by instance prefix, first match wins
units = [
    ("ingress", r"u_ingress\.", 0x4e79a7),
    ("shell table", r"u_shell_table\.", 0xa0cbe8),
    ("radial", r"u_radial\.", 0xf28e2b),
    ("Cartesian", r"u_cartesian\.", 0xffbe7d),
    ("lanes", r"u_sequencer\.lane\[", 0xe15759),
    ("sequencer", r"u_sequencer\.", 0x59a14f),
    ("kernel", r"u_kernel\.", 0xb07aa1),
    ("scatter", r"u_scatter\.", 0x9c755f),
    ("egress", r"u_egress\.", 0x76b7b2),
    ("bus bridge", r"u_(bridge|ahb_regs)\.", 0xedc948),
]
other_colour = 0xc8c8c8
unit_pattern = re.compile("|".join("(?P<u%d>%s)" % (index, pattern) for index, (_, pattern, _) in enumerate(units)))

# Pins and nets that say nothing about the data flow
skipped_pins = {"CLK", "GCLK", "SE", "SI", "VDD", "VSS"}
widest_net = 24
rounds = 8


def unit_of(name):
    match = unit_pattern.match(name.replace("\\", ""))
    return int(match.lastgroup[1:]) if match else None


sizes, blocks = cell_sizes(lefs)

# Placed cells, and the signal nets between them
scale = 1000.0
die = None
cells = {}
memories = []
neighbours = defaultdict(list)
section = None
net = []
collecting = False
connection = re.compile(r"\( (\S+) (\S+) \)")


def close_net(members):
    if 1 < len(members) <= widest_net:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)


for line in open(globals()["def"]):
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        continue
    if line.startswith("END "):
        if section == "nets":
            close_net(net)
            break
        section = None
        continue

    if section == "components":
        cell = placed_cell(line, sizes, scale)
        if cell is None:
            continue
        name, master, box = cell
        if master in blocks:
            memories.append((name.replace("\\", "").replace(".u_macro", ""), box))
        else:
            cells[name] = [box, unit_of(name)]
        continue

    # A net's connections stand on its first lines, ahead of its first option
    text = line.lstrip()
    if text.startswith("- "):
        close_net(net)
        net = []
        collecting = True
        text = text[2:].split(None, 1)[1] if len(text[2:].split(None, 1)) > 1 else ""
    if not collecting:
        continue
    head, plus, _ = text.partition("+")
    for name, pin in connection.findall(head):
        if name in cells and pin not in skipped_pins:
            net.append(name)
    if plus or text.startswith("NEW"):
        collecting = False

if die is None or not memories:
    raise SystemExit("the DEF has no die area or no memory of the LEFs")

# Units of the unnamed cells
# Synthesis keeps hierarchical names only on registers, so every other cell takes the unit that most of its
# neighbours on signal nets have, over a few rounds. Clock and scan pins and wide nets take no part, so the clock
# and scan-enable trees stay grey.
for _ in range(rounds):
    changes = {}
    for name, (box, unit) in cells.items():
        if unit is not None:
            continue
        votes = Counter(cells[other][1] for other in neighbours.get(name, ()) if cells[other][1] is not None)
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    for name, unit in changes.items():
        cells[name][1] = unit

# Layout: a layer a unit, the memories, a frame and the legend
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xcq_engine_units")
unit_layers = [layout.layer(100 + index, 0) for index in range(len(units))]
other_layer = layout.layer(99, 0)
memory_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)
frame_layer = layout.layer(202, 0)

regions = defaultdict(db.Region)
counts = Counter()
for box, unit in cells.values():
    regions[unit].insert(box.to_itype(layout.dbu))
    counts[unit] += 1
for unit, region in regions.items():
    layer = other_layer if unit is None else unit_layers[unit]
    top.shapes(layer).insert(region.merged())

# A memory's label runs along its longer side, to fit the potential banks.
label_size = 3.0


def label(text, x, y, turned=False):
    draw_label(layout, top, label_layer, text, x, y, label_size, turned)


for name, box in memories:
    top.shapes(memory_layer).insert(box)
    if box.height() > 2.5 * box.width():
        label(name, box.center().x + label_size / 2, box.center().y - label_length(name, label_size) / 2, True)
    else:
        label(name, box.center().x - label_length(name, label_size) / 2, box.center().y - label_size / 2)
draw_frame(top, frame_layer, die)

# Legend below the die, in two rows
legend = [(name, colour, unit_layers[index]) for index, (name, _, colour) in enumerate(units)]
legend.append(("clock, scan, other", other_colour, other_layer))
swatch = label_size * 1.4
columns = (len(legend) + 1) // 2
pitch = die.width() / columns
for index, (name, colour, layer) in enumerate(legend):
    x = die.left + (index % columns) * pitch
    y = die.bottom - (2 + 2.2 * (index // columns)) * swatch
    top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    label(name, x + swatch * 1.4, y + (swatch - label_size) / 2)

# Picture
styles = {unit_layers[index]: (colour, colour, 1) for index, (_, _, colour) in enumerate(units)}
styles[other_layer] = (other_colour, other_colour, 1)
styles[memory_layer] = (0xffffff, DARK, 2)
pixels, height = save_picture(layout, top, styles, out, width)
print("picture", out, pixels, "x", height, "with", len(memories), "memories and", len(cells), "cells,",
      counts[None], "of them without a unit")
for index, (name, _, _) in enumerate(units):
    print("  %-12s %6d cells" % (name, counts[index]))
