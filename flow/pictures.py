# Shared parts of the placement pictures: cell sizes, placed cells of a DEF, labels, the frame and the saved view
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
DARK = 0x202020


def cell_sizes(lefs):
    """Sizes of every macro of the LEFs, and the names of the blocks among them."""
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
    return sizes, blocks


def placed_cell(line, sizes, scale):
    """Name, master and box of a placed component line, or None for other lines, fill, taps and decaps."""
    match = COMPONENT.match(line)
    if not match:
        return None
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return name, master, db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h)


def draw_frame(top, layer, die):
    top.shapes(layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                       db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                       db.DPoint(die.left, die.bottom)], 0.8))


# Labels are drawn as shapes by KLayout's own font, because a picture drawn without a display keeps texts at one
# small size and never turns them.
FONT = db.TextGenerator.default_generator()


def label_length(text, size):
    return FONT.dwidth() * size / FONT.dheight() * len(text)


def draw_label(layout, top, layer, text, x, y, size, turned=False):
    shapes = FONT.text(text, layout.dbu, size / FONT.dheight())
    place = db.ICplxTrans(1.0, 90.0 if turned else 0.0, False, db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(layer).insert(shapes.transformed(place))


def save_picture(layout, top, styles, out, width):
    """Draws the cell on white, each layer in its (fill, frame, line width) style or dark, and saves it."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    by_number = {layout.get_info(layer).layer: style for layer, style in styles.items()}
    for node in view.each_layer():
        node.dither_pattern = 0
        fill, frame, line = by_number.get(node.source_layer, (DARK, DARK, 1))
        node.fill_color = fill
        node.frame_color = frame
        node.width = line
    picture = top.dbbox()
    picture.enlarge(1.0, 1.0)
    pixels = int(width)
    height = int(pixels * picture.height() / picture.width())
    view.resize(pixels, height)
    view.zoom_box(picture)
    view.save_image(out, pixels, height)
    return pixels, height
