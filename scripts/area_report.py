#!/usr/bin/env python3
"""Standard-cell area of a synthesized netlist by unit and by register purpose.

usage: area_report.py NETLIST LIB.. [--out FILE] [--cells UNIT]
"""

import argparse
import collections
import gzip
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\w+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*?)\),?$")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
SCAN_FORMAT = "SDFHx{}_ASAP7_75t_{}"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}

# Register purposes, first match wins
PURPOSES = [
    ("reference working stores", r"^u_engine\.u_reference\.g_store"),
    ("reference update points", r"^u_engine\.u_reference\.update_point"),
    ("reference write-back", r"^u_engine\.u_reference\."),
    ("point buffer", r"^u_engine\.u_points\."),
    ("correlator", r"^u_engine\.u_correlator\."),
    ("fit and divider", r"^u_engine\.u_fit\."),
    ("engine control and hit output", r"^u_engine\."),
    ("window path", r"^u_window\."),
    ("settings banks and copies", r"^u_control\.u_(settings_core|settings_adc|regfile)\."),
    ("register access and AHB", r"^u_control\."),
    ("trigger FIFOs", r"^u_tfifo_\d"),
    ("front ends", r"^u_fe_\d"),
    ("macro wrappers and clocking", r"^u_(ring_\d|reference|hit_fifo|coarse|reset_gen)\."),
]


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                master, name = match.groups()
                cells[name.lstrip("\\")] = (master, {})
                continue
            if name is None:
                continue
            match = PIN.match(line)
            if match:
                pin, nets = match.groups()
                nets = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
                cells[name.lstrip("\\")][1][pin] = nets
            elif line.strip() == ");":
                name = None
    return cells


# gates, synchronizers and macro wrappers count to the unit above them
WRAPPER = re.compile(r"^u_(\w+_)?(gate|icg|mem|sync|reset)$|^u_\w+_in_\w+$")


def unit_of(name, depth):
    parts = [part for part in name.split("$")[0].split(".")[:-1] if part.startswith("u_")]
    parts = [part for part in parts if not WRAPPER.match(part)]
    return ".".join(parts[:depth]) if parts else "top"


def holds_itself(name, cells, driver, levels=3):
    """A flop whose D cone reaches its own output within a few cells: a hold multiplexer."""
    master, pins = cells[name]
    output = pins.get("QN", pins.get("Q", [None]))[0]
    front = [driver.get(pins["D"][0])]
    seen = set()
    for _ in range(levels):
        following = []
        for cell in front:
            if cell is None or cell in seen or SEQUENTIAL.match(cells[cell][0]):
                continue
            seen.add(cell)
            for pin, nets in cells[cell][1].items():
                if pin in OUTPUT_PINS:
                    continue
                if output in nets:
                    return True
                following.extend(driver.get(net) for net in nets)
        front = following
    return False


def purpose_of(name):
    for purpose, pattern in PURPOSES:
        if re.match(pattern, name):
            return purpose
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    areas = read_areas(args.libs)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("area_report: no cells read from " + args.netlist)

    def area(master, scan=False):
        if scan:
            match = FLOP.match(master)
            if match:
                master = SCAN_FORMAT.format(*match.groups())
        if master not in areas:
            sys.exit("area_report: no area for " + master)
        return areas[master]

    # drivers and sinks of every net
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name

    # each sequential cell or macro claims the logic in its fan-in cone; a
    # cell in several units' cones is shared out evenly
    owners = collections.defaultdict(set)
    for name, (master, pins) in cells.items():
        if not SEQUENTIAL.match(master):
            continue
        unit = unit_of(name, args.depth)
        stack = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            source_master, source_pins = cells[source]
            if SEQUENTIAL.match(source_master):
                continue
            owners[source].add(unit)
            for pin, nets in source_pins.items():
                if pin not in OUTPUT_PINS:
                    stack.extend(nets)

    rows = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0.0, 0])   # cells, registers, area, scan area, macro, holding
    purposes = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, pins) in cells.items():
        if master.startswith("fakeregfile"):
            rows[unit_of(name, args.depth)][4] += area(master)
            continue
        if SEQUENTIAL.match(master):
            unit = unit_of(name, args.depth)
            row = rows[unit]
            row[0] += 1
            row[2] += area(master)
            row[3] += area(master, scan=True)
            if master.startswith(("DFF", "SDF")):
                row[1] += 1
                row[5] += holds_itself(name, cells, driver)
                purpose = purposes[purpose_of(name)]
                purpose[0] += 1
                purpose[1] += area(master, scan=True)
            continue
        units = owners.get(name) or {"top"}
        share = 1.0 / len(units)
        for unit in units:
            row = rows[unit]
            row[0] += share
            row[2] += share * area(master)
            row[3] += share * area(master)

    # repeated units summed as one row beside their own
    groups = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0.0, 0])
    for unit, row in rows.items():
        match = re.match(r"^(u_\w+_)\d+$", unit)
        if match:
            group = groups[match.group(1) + "*"]
            for index in range(6):
                group[index] += row[index]

    total = [sum(row[i] for row in rows.values()) for i in range(6)]
    lines = []
    lines.append("Generated by scripts/area_report.py from " + args.netlist)
    lines.append("Cells {:.0f}, registers {}, standard-cell area {:.1f} um2, with flops at scan size {:.1f} um2, register files {:.1f} um2".format(*total[:5]))
    lines.append("Flops with a hold multiplexer (their own output within three cells of D): {}".format(total[5]))
    lines.append("")
    lines.append("{:<28} {:>8} {:>9} {:>8} {:>10} {:>10} {:>6}".format("unit", "cells", "registers", "holding", "area", "scan area", "share"))
    listed = sorted(rows.items(), key=lambda item: -item[1][3]) + sorted(groups.items())
    for unit, row in listed:
        if row[0] == 0 or (row[3] < 1.0 and row[4] == 0):
            continue
        lines.append("{:<28} {:>8.0f} {:>9} {:>8} {:>10.1f} {:>10.1f} {:>5.1f}%".format(unit, row[0], row[1], row[5], row[2], row[3], 100 * row[3] / total[3]))
    lines.append("")
    lines.append("{:<34} {:>9} {:>10}".format("registers by purpose", "registers", "scan area"))
    for purpose, _ in PURPOSES + [("other", "")]:
        if purpose in purposes:
            count, scan_area = purposes[purpose]
            lines.append("{:<34} {:>9} {:>10.1f}".format(purpose, count, scan_area))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
