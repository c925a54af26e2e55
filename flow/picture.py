# Picture of the final layout for the README, drawn by KLayout from the merged GDS without a display.
# Run as: klayout -zz -rd gds=FILE -rd def=FILE -rd lefs="FILES" -rd out=FILE.png -rd width=PIXELS -r flow/picture.py
# The signal layers M4 and M5 (ASAP7 GDS layers 40 and 50) are drawn stippled, each in a colour of its own. The
# memories have no layout in the kit, so their outlines come from the DEF's placement and the sizes of the LEFs' blocks, drawn
# solid with their instance names; the die's edge is drawn as a frame. The lower layers and the supply straps on
# M6 to M9 would hide the rest.
import re
import klayout.db as db
import klayout.lay as lay

wires = {(40, 0): 0x7fc490, (50, 0): 0x8fa9e6}
memory_layer = (1000, 0)
frame_layer = (1001, 0)

sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if re.search(r"CLASS\s+BLOCK", body) and size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

units = 1000.0
memories = []
for line in open(globals()["def"]):
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = float(match.group(1))
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match and match.group(2) in sizes:
        name, master, x, y, orient = match.groups()
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        memories.append((name, int(x) / units, int(y) / units, w, h))
if not memories:
    raise SystemExit("no memory of the LEFs is placed in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.5")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
memory_shapes = top.shapes(layout.layer(*memory_layer))
for name, x, y, w, h in memories:
    memory_shapes.insert(db.DBox(x, y, x + w, y + h))
    memory_shapes.insert(db.DText(name.replace(".u_macro", ""), x + 0.5, y + h / 2))
die = top.dbbox()
frame = top.shapes(layout.layer(*frame_layer))
frame.insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top), db.DPoint(die.right, die.top),
                       db.DPoint(die.right, die.bottom), db.DPoint(die.left, die.bottom)], 0.6))
view.add_missing_layers()
view.max_hier()
for node in view.each_layer():
    key = (node.source_layer, node.source_datatype)
    node.visible = key in wires or key in (memory_layer, frame_layer)
    if key in wires:
        node.fill_color = wires[key]
        node.frame_color = wires[key]
        node.dither_pattern = 2
    elif key == memory_layer:
        node.fill_color = 0xf0b060
        node.frame_color = 0x804000
        node.dither_pattern = 0
    elif key == frame_layer:
        node.fill_color = 0x202020
        node.frame_color = 0x202020
        node.dither_pattern = 0
pixels = int(width)
height = int(pixels * die.height() / die.width())
view.resize(pixels, height)
view.zoom_box(die)
view.save_image(out, pixels, height)
print("picture", out, pixels, "x", height, "with", len(memories), "memories")
