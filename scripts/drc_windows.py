#!/usr/bin/env python3
# $PYTHON_EXE scripts/drc_windows.py OUT_FOLDER...  (the --out folders of sign-off runs with drc, one a seed)
import glob
import math
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: {message}")


# The die is cut into windows of about 10 um, as many as cover it in each direction. A window's GDS holds the
# whole die's boundary and some long shapes, but most layers are clipped to the window with a small margin.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10.0 - 1e-9)
    rows = math.ceil(die.height() / 10.0 - 1e-9)
    boxes = [top.bbox(layer).to_dtype(layout.dbu) for layer in layout.layer_indexes()
             if not top.bbox(layer).empty()]
    xs = sorted(box.center().x for box in boxes if 8.0 < box.width() < 12.0)
    ys = sorted(box.center().y for box in boxes if 8.0 < box.height() < 12.0)
    if not xs or not ys:
        fail(f"{path} has no layer clipped to a window")
    column = int((xs[len(xs) // 2] - die.left) // (die.width() / columns))
    row = int((ys[len(ys) // 2] - die.bottom) // (die.height() / rows))
    return (columns, rows), (column, row)


if len(sys.argv) < 2:
    fail("no sign-off folder given")

grid = None
seen = set()
for folder in sys.argv[1:]:
    paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not paths:
        fail(f"{folder}/drc holds no window")
    for path in paths:
        size, window = window_of(path)
        if grid is None:
            grid = size
        elif size != grid:
            fail(f"{path} lies on a {size[0]} x {size[1]} grid, the others on {grid[0]} x {grid[1]}")
        seen.add(window)
    print(f"{folder}: {len(paths)} windows, {len(seen)} distinct so far")

print(f"{len(seen)} of {grid[0] * grid[1]} windows ({grid[0]} x {grid[1]})")
