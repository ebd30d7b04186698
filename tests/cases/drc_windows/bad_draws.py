#!/usr/bin/env python3

import argparse
import os
import shutil

import klayout.db as db

DIE = db.DBox(0, 0, 160.326, 128.25)
PITCH_X = 160.326 / 17
PITCH_Y = 128.25 / 13


def window_file(path, windows, offset=0.2):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("parkes_ctu")
    top.shapes(layout.layer(235, 0)).insert(DIE)

    # rail across the die
    rail = layout.layer(20, 0)
    column, row = windows[0]
    top.shapes(rail).insert(db.DBox(1.08, row * PITCH_Y + 2.0, 159.246, row * PITCH_Y + 2.018))

    # a cell row of short shapes in each window
    metal = layout.layer(19, 0)
    for column, row in windows:
        for step in range(5):
            x = column * PITCH_X + offset + step * 0.216
            top.shapes(metal).insert(db.DBox(x, row * PITCH_Y + 4.0, x + 0.108, row * PITCH_Y + 4.27))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Window folders that scripts/drc_windows.py must fail on.")
    parser.add_argument("out", help="folder to write them to, emptied first")
    out = parser.parse_args().out
    shutil.rmtree(out, ignore_errors=True)

    # the same window twice in one run
    os.makedirs(os.path.join(out, "double"))
    window_file(os.path.join(out, "double", "window0.gds"), [(8, 4)])
    shutil.copy(os.path.join(out, "double", "window0.gds"), os.path.join(out, "double", "window1.gds"))

    # short shapes of two windows in one file
    os.makedirs(os.path.join(out, "split"))
    window_file(os.path.join(out, "split", "window0.gds"), [(8, 4), (12, 9)])

    # short shapes astride the line between two windows
    os.makedirs(os.path.join(out, "between"))
    window_file(os.path.join(out, "between", "window0.gds"), [(8, 4)], offset=PITCH_X - 0.5)

    os.makedirs(os.path.join(out, "empty"))


if __name__ == "__main__":
    main()
