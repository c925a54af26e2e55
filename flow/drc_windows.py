"""Extent of each window that a DRC draw of the sign-off cut from the GDS, as CSV rows.

Usage: python drc_windows.py SEED DRC_FOLDER >> runs/drc_windows.csv (with the klayout module). A window's file
also holds cells that reach into it, so its extent is taken as the median of its layers' bounding boxes.
"""

import glob
import re
import sys

import klayout.db as db


def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    boxes.sort(key=lambda box: box.width() * box.height())
    return boxes[len(boxes) // 2]


def main():
    seed, folder = sys.argv[1], sys.argv[2]
    rows = []
    for path in glob.glob(f"{folder}/window*.gds"):
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        box = window_extent(path)
        rows.append((number, box.left, box.bottom, box.right, box.top))
    if not rows:
        sys.exit(f"no window files in {folder}")
    for number, left, bottom, right, top in sorted(rows):
        print(f"{seed},{number},{left:.1f},{bottom:.1f},{right:.1f},{top:.1f}")


if __name__ == "__main__":
    main()
