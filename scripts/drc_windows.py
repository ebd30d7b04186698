#!/usr/bin/env python3

import argparse
import glob
import math
import os
import sys

import klayout.db as db

# The sign-off DRC cuts the die into an even grid of windows of about 10 um and runs the deck on a
# sample of them. Each window's GDS keeps the shapes that touch it, so its box
# is the intersection of the boxes of its layers, the die boundary aside. A
# layer whose few shapes lie just outside that box (a pin label at the edge)
# would empty it, so layers go from the largest box down and such a layer is
# passed over.
BOUNDARY = "235/0"


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == BOUNDARY:
            continue
        layer_box = top.dbbox_per_layer(index)
        if not layer_box.empty():
            boxes.append(layer_box)
    box = None
    for layer_box in sorted(boxes, key=lambda b: -b.area()):
        narrowed = layer_box if box is None else box & layer_box
        if not narrowed.empty() and narrowed.area() > 0:
            box = narrowed
    return box


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off DRC runs covered.")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=(164.484, 131.490))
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
            box = window_box(path)
            if box is None or box.empty():
                print(f"drc windows: {path} has no shapes")
                failed += 1
                continue
            column = math.floor(box.center().x / pitch_x)
            row = math.floor(box.center().y / pitch_y)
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
