#!/usr/bin/env python3

import argparse
import glob
import math
import os
import sys

import klayout.db as db

# The sign-off DRC cuts the die into an even grid of windows of about 10 um
# and runs the deck on a sample of them. A window's GDS keeps every shape that
# touches it, so a long rail or strap spans the die while the cells and vias
# stand about half a micron beyond the window. The window is placed at the
# median centre of its layers, each counted by its shapes, over the layers
# whose extent stays within two windows.
BOUNDARY = "235/0"


def weighted_median(pairs):
    pairs = sorted(pairs)
    half = sum(weight for _, weight in pairs) / 2.0
    running = 0
    for value, weight in pairs:
        running += weight
        if running >= half:
            return value
    return None


def window_centre(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * pitch_x or box.height() > 2 * pitch_y:
            continue
        shapes = top.shapes(index).size()
        xs.append((box.center().x, shapes))
        ys.append((box.center().y, shapes))
    if not xs:
        return None
    return weighted_median(xs), weighted_median(ys)


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off DRC runs covered.")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(160.326, 128.250))
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.die[0] / arguments.window)
    rows = math.ceil(arguments.die[1] / arguments.window)
    pitch_x = arguments.die[0] / columns
    pitch_y = arguments.die[1] / rows
    covered = set()
    failed = 0
    for folder in arguments.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"drc windows: no window GDS in {folder}")
            failed += 1
            continue
        seen = set()
        for path in paths:
            centre = window_centre(path, pitch_x, pitch_y)
            if centre is None:
                print(f"drc windows: {path} has no shapes to place it by")
                failed += 1
                continue
            column = math.floor(centre[0] / pitch_x)
            row = math.floor(centre[1] / pitch_y)
            if (column, row) in seen:
                # One run never samples a window twice, so this one was misplaced.
                print(f"drc windows: {path} falls on window {column},{row} a second time")
                failed += 1
            seen.add((column, row))
        print(f"{folder}: {len(paths)} windows, {len(seen - covered)} not seen before")
        covered |= seen
    total = columns * rows
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in covered)
    print(f"FIGURE drc_windows_covered {len(covered)} of {total}")
    if missing:
        print("drc windows not covered: " + " ".join(f"{c},{r}" for c, r in missing))
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
