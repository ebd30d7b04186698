#!/usr/bin/env python3

import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db

# A window file holds every shape of the die that touches its grid window
# enlarged by about 0.6 um, so rails and straps run far past it, and many
# files also carry one tap cell from up to 7 um away. The file is therefore
# placed on the grid window that holds the most of its short shapes. It
# cannot be placed where that window leaves a tenth of them out, or where the
# next one holds nearly as many.
BOUNDARY = "235/0"
LEFT_OUT = 0.10
GAP = 0.01


def short_shapes(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == BOUNDARY:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < pitch_x and box.height() < pitch_y:
                boxes.append(box)
    return boxes


def touched(low, high, count, pitch, margin):
    first = max(0, math.ceil((low - margin) / pitch) - 1)
    last = min(count - 1, math.floor((high + margin) / pitch))
    return range(first, last + 1)


def place(path, grid, margin):
    columns, rows, pitch_x, pitch_y = grid
    boxes = short_shapes(path, pitch_x, pitch_y)
    if not boxes:
        return None, "has no short shapes to place it by"

    held = collections.Counter()
    for box in boxes:
        for column in touched(box.left, box.right, columns, pitch_x, margin):
            for row in touched(box.bottom, box.top, rows, pitch_y, margin):
                held[(column, row)] += 1
    ranked = held.most_common(2) + [((None, None), 0)]
    (window, best), (other, next_best) = ranked[0], ranked[1]
    if best < (1.0 - LEFT_OUT) * len(boxes):
        return None, (f"fits no window (window {window[0]},{window[1]} enlarged by {margin} um "
                      f"leaves out {len(boxes) - best} of its {len(boxes)} short shapes)")

    if next_best > best - GAP * len(boxes):
        return None, (f"fits windows {window[0]},{window[1]} and {other[0]},{other[1]} alike "
                      f"({best} and {next_best} of its {len(boxes)} short shapes)")
    return window, None


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off DRC runs covered.")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(160.326, 128.250))
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--margin", type=float, default=0.6, help="reach of a window file beyond its window in um")
    parser.add_argument("--list", action="store_true", help="print the window of each file")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.die[0] / arguments.window)
    rows = math.ceil(arguments.die[1] / arguments.window)
    grid = (columns, rows, arguments.die[0] / columns, arguments.die[1] / rows)
    covered = set()
    failed = 0

    for folder in arguments.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"drc windows: no window GDS in {folder}")
            failed += 1
            continue

        seen = {}
        for path in paths:
            window, problem = place(path, grid, arguments.margin)
            if window is None:
                print(f"drc windows: {path} {problem}")
                failed += 1
                continue
            if arguments.list:
                print(f"{path}: window {window[0]},{window[1]}")
            if window in seen:
                # One run never samples a window twice.
                print(f"drc windows: {path} falls on window {window[0]},{window[1]}, as {seen[window]} does")
                failed += 1
                continue
            seen[window] = path

        print(f"{folder}: {len(paths)} windows, {len(set(seen) - covered)} not seen before")
        covered |= set(seen)

    total = columns * rows
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in covered)
    print(f"FIGURE drc_windows_covered {len(covered)} of {total}")
    if missing:
        print("drc windows not covered: " + " ".join(f"{c},{r}" for c, r in missing))
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
