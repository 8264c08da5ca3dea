#!/usr/bin/env python3
# $PYTHON_EXE scripts/drc_windows.py [--cells LIST] OUT_FOLDER...  (the --out folders of sign-off runs with drc,
# one a seed; LIST holds cells as name, master and centre x and y in um, for example an ECO's new cells, or as
# the views' spare list, with the cluster before a lower-left x and y; lines that start with # are skipped)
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
    return (columns, rows), (column, row), die


arguments = sys.argv[1:]
cells = []
if arguments[:1] == ["--cells"]:
    if len(arguments) < 2:
        fail("--cells names no list")
    with open(arguments[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("#"):
                continue
            if len(fields) == 4:
                cells.append((fields[0], float(fields[2]), float(fields[3])))
            elif len(fields) == 5:
                cells.append((fields[0], float(fields[3]), float(fields[4])))
            else:
                fail(f"{arguments[1]}:{number}: unparsed line")
    if not cells:
        fail(f"{arguments[1]} lists no cell")
    arguments = arguments[2:]
if not arguments:
    fail("no sign-off folder given")

grid = None
die = None
seen = set()
for folder in arguments:
    paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not paths:
        fail(f"{folder}/drc holds no window")
    for path in paths:
        size, window, die = window_of(path)
        if grid is None:
            grid = size
        elif size != grid:
            fail(f"{path} lies on a {size[0]} x {size[1]} grid, the others on {grid[0]} x {grid[1]}")
        seen.add(window)
    print(f"{folder}: {len(paths)} windows, {len(seen)} distinct so far")

print(f"{len(seen)} of {grid[0] * grid[1]} windows ({grid[0]} x {grid[1]})")

# windows of the listed cells
if cells:
    held = {}
    for name, x, y in cells:
        column = min(int((x - die.left) // (die.width() / grid[0])), grid[0] - 1)
        row = min(int((y - die.bottom) // (die.height() / grid[1])), grid[1] - 1)
        held.setdefault((column, row), []).append(name)
    missed = sorted(window for window in held if window not in seen)
    print(f"{len(cells)} listed cells lie in {len(held)} windows, {len(held) - len(missed)} of them drawn")
    for column, row in missed:
        print(f"not drawn: window column {column} row {row} with {len(held[(column, row)])} listed cells")
    if missed:
        sys.exit(1)
