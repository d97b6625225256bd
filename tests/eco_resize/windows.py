"""Which resized cells lie inside the windows that sign-off's DRC drew.

A window's extent is the bounding box of its poly shapes (layer 12/0 in the
kit's GDS map); the supply rails on M1 run past it. Fails when no resized
cell lies inside a drawn window, since the DRC then said nothing about them.
Usage: windows.py DRC_FOLDER APPLIED_TXT (name xmin ymin xmax ymax in nm)
"""
import glob
import sys

import klayout.db as db

POLY = (12, 0)


def windows(folder):
    found = []
    for path in sorted(glob.glob(f"{folder}/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*POLY)
        if layer is None:
            raise SystemExit(f"{path}: no poly layer")
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        found.append(box)
    return found


def main():
    drawn = windows(sys.argv[1])
    inside, outside = [], []
    for line in open(sys.argv[2]):
        name, *coords = line.split()
        x0, y0, x1, y1 = (int(c) / 1000 for c in coords)
        hit = any(b.left <= x0 and b.right >= x1 and b.bottom <= y0 and b.top >= y1 for b in drawn)
        (inside if hit else outside).append(name)
    print(f"{len(drawn)} DRC windows; resized cells inside one: {len(inside)}, outside all: {len(outside)}")
    for name in inside:
        print(f"  checked: {name}")
    if not inside:
        raise SystemExit("no resized cell lies in a DRC window")


main()
