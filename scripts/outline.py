#!/usr/bin/env python3
"""Die and core of the block from a synthesized netlist at the starting utilization.

usage: outline.py NETLIST --libs LIB.. --lefs LEF.. [--utilization 0.56]
"""

import argparse
import math
import re
import sys

import area_report

SITE = 0.054           # um, ASAP7 site width
ROW = 0.270            # um, row height
MARGIN = 1.08          # die edge to core, whole rows and sites
TAP_SHARE = 0.004      # taps over the core, as the release 1.0 floorplan placed them
ASPECT = 1.25          # die width over height, long side south


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    args = parser.parse_args()

    areas = area_report.read_areas(args.libs)
    sizes = macro_sizes(args.lefs)
    cells = area_report.read_netlist(args.netlist)
    if not cells:
        sys.exit("outline: no cells read from " + args.netlist)

    standard = 0.0
    macros = 0.0
    for master, _ in cells.values():
        if master in sizes and master.startswith("fakeregfile"):
            macros += sizes[master]
            continue
        match = area_report.FLOP.match(master)
        if match:
            master = area_report.SCAN_FORMAT.format(*match.groups())
        if master not in areas:
            sys.exit("outline: no area for " + master)
        standard += areas[master]

    core_needed = (standard + macros) / (args.utilization - TAP_SHARE)

    # die height h with (1.25 h - 2m)(h - 2m) = core, then whole rows and sites
    a = ASPECT
    b = -2 * MARGIN * (a + 1)
    c = 4 * MARGIN * MARGIN - core_needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = math.ceil(round((height - 2 * MARGIN) / ROW, 6)) * ROW
    die_height = core_height + 2 * MARGIN
    core_width = math.ceil(round((ASPECT * die_height - 2 * MARGIN) / SITE, 6)) * SITE
    die_width = core_width + 2 * MARGIN
    core = core_width * core_height

    print(f"standard cells, flops at scan size  {standard:10.1f} um2")
    print(f"register files                      {macros:10.1f} um2")
    print(f"core needed at {100 * args.utilization:.0f}% with taps       {core_needed:10.1f} um2")
    print(f"core                                {core_width:.3f} x {core_height:.3f} um = {core:.1f} um2")
    print(f"die                                 {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2, {die_width / die_height:.4f}:1")
    print(f"utilization with taps               {100 * ((standard + macros) / core + TAP_SHARE):.2f}%")


if __name__ == "__main__":
    main()
