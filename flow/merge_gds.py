# GDS of the final DEF with the cells' own layouts, run by KLayout (klayout -zz -r, values by -rd)
#
# Values: tech (the platform's .lyt), design_def, top, lefs and gds (lists with spaces), allow_empty (a regular
# expression for cells without layout), out.

import re
import sys

import pya

# The platform's reader options and layer map, with the LEF files named in full, so that the DEF's vias and
# macros are found wherever the DEF lies.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Each cell's LEF abstract gives way to its layout. Vias that the DEF reader makes stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, left empty")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")
