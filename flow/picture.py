# Picture of the final layout for the README, drawn by KLayout from the merged GDS without a display.
# Run as: klayout -zz -rd gds=FILE -rd out=FILE.png -rd width=PIXELS -r flow/picture.py
# Only the signal layers M4, M5 and M6 (ASAP7 GDS layers 40, 50, 60), each in a colour of its own, and the cell
# outlines (235) are drawn: the wells, the lower layers and the supply straps on M7 to M9 would hide the rest.
import klayout.db as db
import klayout.lay as lay

colours = {(40, 0): 0x2e9e4f, (50, 0): 0x3a6fd8, (60, 0): 0xd8453a, (235, 0): 0x202020}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
for node in view.each_layer():
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == (235, 0) else 0
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(out, pixels, height)
print("picture", out, pixels, "x", height)
