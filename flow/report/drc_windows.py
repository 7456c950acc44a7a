#!/usr/bin/env python3
"""Windows of the die that sign-off's drc runs checked, from their window GDS files.

Usage: drc_windows.py DIE_X_UM DIE_Y_UM DRC_FOLDER [DRC_FOLDER ...]

The die is split into 10 um windows, rounded up, and each window GDS holds the
layout clipped around one of them, with cells and wires that cross its edge
kept whole. A window is identified by the median centre of the layers that the
clip bounds, those less than two windows wide or high, so that straps and
rails across the die and the emptiness over a store do not pull it aside.
Each folder's windows are listed as column,row.
"""
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 2 * pitch_x:
            centres_x.append(box.center().x)
        if box.height() <= 2 * pitch_y:
            centres_y.append(box.center().y)
    if not centres_x or not centres_y:
        sys.exit(f"{path}: no layer that the clip bounds")
    return int(statistics.median(centres_x) // pitch_x), int(statistics.median(centres_y) // pitch_y)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    die_x, die_y = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(die_x / WINDOW_UM), math.ceil(die_y / WINDOW_UM)
    pitch_x, pitch_y = die_x / columns, die_y / rows
    union = set()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window GDS")
        windows = sorted({window_of(path, pitch_x, pitch_y) for path in paths})
        if len(windows) != len(paths):
            sys.exit(f"{folder}: {len(paths)} files but {len(windows)} distinct windows")
        new = len(set(windows) - union)
        union |= set(windows)
        print(f"{folder}: {len(windows)} windows, {new} not seen before: "
              + " ".join(f"{x},{y}" for x, y in windows))
    print(f"union: {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.0f}%)")


if __name__ == "__main__":
    main()
