"""Windows that the sign-off's DRC draws took, and how many distinct windows a set of draws covered.

Usage (with the klayout module):
  python drc_windows.py rows LAYOUT SEED DRC_FOLDER >> runs/drc_windows.csv
  python drc_windows.py cover runs/drc_windows.csv LAYOUT DEF "LEFS"

The sign-off checks a die of over 36 windows of 10 um on a fifth of them or 36, and --seed draws another sample.
Each window file holds every shape that touches its window, wires and cells that reach out of it included, and the
die's boundary. A window is placed on the die's grid of windows of at most 10 um a side (28 x 18 on this die) by the
middle of its shapes' centres (5th to 95th percentile in x and in y), which stray shapes do not move. A middle within
1 um of a grid line is not decided, and two files of one draw on the same window are not told apart: the script
stops at either. 'cover' sorts the windows that no draw took by how much of each the memories of the DEF cover,
since the deck sees a memory as a black box with its pins.
"""

import csv
import glob
import math
import re
import sys

import klayout.db as db

from pictures import cell_sizes, placed_cell

BOUNDARY = (235, 0)
WINDOW_UM = 10.0
UNDECIDED_UM = 1.0
LONG_UM = 20.0
HEADER = ["layout", "seed", "window", "column", "row", "x_centre_um", "y_centre_um", "grid_columns", "grid_rows"]


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die = top.dbbox_per_layer(index)
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < LONG_UM and box.height() < LONG_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if die is None or die.empty():
        sys.exit(f"{path}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if len(xs) < 20:
        sys.exit(f"{path}: {len(xs)} shapes, too few to place the window")
    xs.sort()
    ys.sort()
    cut = len(xs) // 20
    x = (xs[cut] + xs[-1 - cut]) / 2 - die.left
    y = (ys[cut] + ys[-1 - cut]) / 2 - die.bottom
    columns = max(1, math.ceil(die.width() / WINDOW_UM - 1e-9))
    grid_rows = max(1, math.ceil(die.height() / WINDOW_UM - 1e-9))
    pitch_x = die.width() / columns
    pitch_y = die.height() / grid_rows
    for centre, pitch, axis in ((x, pitch_x, "x"), (y, pitch_y, "y")):
        edge = min(centre % pitch, pitch - centre % pitch)
        if edge < UNDECIDED_UM:
            sys.exit(f"{path}: middle {centre:.2f} um in {axis} lies {edge:.2f} um from a grid line of "
                     f"{pitch:.3f} um: window not decided")
    return int(x // pitch_x), int(y // pitch_y), x, y, columns, grid_rows


def rows(layout_name, seed, folder):
    paths = glob.glob(f"{folder}/window*.gds")
    if not paths:
        sys.exit(f"no window files in {folder}")
    found = []
    for path in paths:
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        found.append((number, *place(path)))
    taken = {}
    for number, column, row, *_ in found:
        if (column, row) in taken:
            sys.exit(f"{folder}: window{taken[column, row]}.gds and window{number}.gds both placed on column {column}, "
                     f"row {row}: windows not told apart")
        taken[column, row] = number
    writer = csv.writer(sys.stdout, lineterminator="\n")
    for number, column, row, x, y, columns, grid_rows in sorted(found):
        writer.writerow([layout_name, seed, number, column, row, f"{x:.2f}", f"{y:.2f}", columns, grid_rows])


def die_and_memories(def_file, lefs):
    """The die and the placed memories (the LEFs' blocks) of a DEF, in um."""
    sizes, blocks = cell_sizes(lefs)
    scale = None
    die = db.DBox()
    memories = []
    for line in open(def_file):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = float(match.group(1))
            continue
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and scale:
            die = db.DBox(*(int(value) / scale for value in match.groups()))
            continue
        placed = placed_cell(line, sizes, scale) if scale else None
        if placed and placed[1] in blocks:
            memories.append(placed[2])
    if die.empty() or not memories:
        sys.exit(f"{def_file}: no DIEAREA, or no memory of the LEFs placed")
    return die, memories


def cover(table, layout_name, def_file, lefs):
    with open(table) as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        if reader.fieldnames != HEADER:
            sys.exit(f"{table}: columns {reader.fieldnames}, expected {HEADER}")
        entries = [entry for entry in reader if entry["layout"] == layout_name]
    if not entries:
        sys.exit(f"{table}: no draw of layout {layout_name}")
    grids = {(int(entry["grid_columns"]), int(entry["grid_rows"])) for entry in entries}
    if len(grids) != 1:
        sys.exit(f"{table}: layout {layout_name} has draws on {len(grids)} different grids")
    (columns, grid_rows), = grids
    seeds = {}
    for entry in entries:
        seeds.setdefault(entry["seed"], set()).add((int(entry["column"]), int(entry["row"])))
    windows = set().union(*seeds.values())
    for seed, taken in sorted(seeds.items()):
        print(f"seed {seed}: {len(taken)} windows")
    print(f"layout {layout_name}: {len(seeds)} draws, {len(windows)} distinct windows of {columns * grid_rows} "
          f"({columns} x {grid_rows})")

    die, memories = die_and_memories(def_file, lefs)
    pitch_x, pitch_y = die.width() / columns, die.height() / grid_rows
    sorts = {"at least half over a memory": [], "partly over a memory": [], "over logic alone": []}
    for column in range(columns):
        for row in range(grid_rows):
            if (column, row) in windows:
                continue
            box = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                          die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
            covered = sum((box & memory).area() for memory in memories) / box.area()
            edge = column in (0, columns - 1) or row in (0, grid_rows - 1)
            kind = ("at least half over a memory" if covered >= 0.5 else
                    "partly over a memory" if covered > 0 else "over logic alone")
            sorts[kind].append((column, row, edge))
    undrawn = sum(len(found) for found in sorts.values())
    print(f"not drawn: {undrawn} windows")
    for kind, found in sorts.items():
        on_edge = sum(1 for *_, edge in found if edge)
        print(f"  {kind}: {len(found)}, {on_edge} of them on the die's edge: "
              + " ".join(f"{column}.{row}" for column, row, _ in found))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "rows":
        rows(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "cover":
        cover(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
