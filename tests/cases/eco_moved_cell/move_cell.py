#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one instance of a cell moved.")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_R", help="master whose first instance moves")
    parser.add_argument("--dx", type=float, default=0.054, help="um, one placement site")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name == args.cell:
            before = instance.dcplx_trans
            instance.dcplx_trans = db.DCplxTrans(args.dx, 0) * before
            print(f"move_cell: {args.cell} at {before.disp} moved by {args.dx} um")
            layout.write(args.gds_out)
            return 0
    print(f"move_cell: no instance of {args.cell}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
