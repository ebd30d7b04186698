#!/usr/bin/env python3
"""Classifies the endpoint tables of scripts/grade_timing.tcl by path class."""

import argparse
import collections
import re
import sys

# NAMED CLASSES
# The path classes of the plan, each a pattern on "start -> end" with
# indices written as *. The first that matches binds.
NAMED = [
    ("crossing", None),
    ("scan", None),
    ("hit link", r"^hit_ready -> |-> hit_(valid|data)"),
    ("port AHB", r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hresetn)\S* -> |-> (hrdata.*|hreadyout|hresp)$"),
    ("port other", None),
    ("ring read and window mux", r"^u_ring_\*\.u_mem/.* -> u_window\.u_fetch\."),
    ("trigger FIFO age and epoch checks", r"^u_tfifo_\*\..* -> (u_window\.u_arbiter\.|u_tfifo_\*\.rptr)|^u_window\.u_arbiter\..* -> u_tfifo_\*\.|^u_window\.(g_coarse_sync|coarse_now|coarse_last|epoch_now).* -> u_window\.(u_arbiter|coarse_now|epoch_now)"),
    ("window fetch", r"-> u_window\.u_fetch\.|^u_window\.u_fetch\..* -> u_window\.u_fetch\."),
    ("interpolator tap products", r"^u_window\.u_interp\.tap_q.* -> u_window\.u_interp\.(lo_q|hi_q)"),
    ("interpolator", r"-> u_window\.u_interp\."),
    ("lag accumulate", r"^u_engine\.u_correlator\..* -> u_engine\.u_correlator\."),
    ("correlator issue", r"-> u_engine\.u_correlator\."),
    ("divider step", r"-> u_engine\.u_fit\.u_divider\.|^u_engine\.u_gain\..* -> u_engine\.u_gain\."),
    ("fit", r"-> u_engine\.u_fit\."),
    ("reference read-modify-write and fold products", r"u_engine\.u_reference\.|-> u_reference\.|^u_reference\."),
    ("point buffer", r"-> u_engine\.u_points\."),
    ("hit output", r"-> u_engine\.u_hit_output\."),
    ("gain and engine control", r"-> u_engine\."),
    ("hit FIFO", r"u_hit_fifo\."),
    ("control and settings", r"u_control\."),
    ("front end", r"-> u_fe_\*\.|-> u_ring_\*\."),
    ("other", r""),
]


def normalize(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"_\d+\.", "_*.", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(name):
    parts = normalize(name).split("/")[0].split(".")
    if len(parts) > 2 and parts[1].startswith("u_") and parts[0] in ("u_engine", "u_window", "u_control"):
        return ".".join(parts[:2])
    return parts[0]


def path_class(group, start, end, cells):
    end_master = cells[-1].split("=")[-1] if cells else ""
    if end.endswith(("/SI", "/SE")) or start.startswith("scan_") or end.startswith("scan_"):
        return "scan"
    if group == "path delay" or start.startswith(("rst_", "test_mode")):
        return "crossing"
    text = normalize(start) + " -> " + normalize(end)
    for name, pattern in NAMED:
        if pattern is None:
            if name == "port other" and ("/" not in start or "/" not in end):
                return name
            continue
        if re.search(pattern, text):
            return name
    return "other"


def kind(start, end, cells):
    """Register to register in a unit, between units, register file, gate enable or port."""
    end_master = cells[-1].split("=")[-1] if cells else ""
    if "/" not in start or "/" not in end:
        return "port"
    if end_master.startswith("ICG"):
        return "gate enable"
    if ".u_mem/" in start:
        return "register-file read"
    if ".u_mem/" in end:
        return "register-file write"
    return "in unit" if unit(start) == unit(end) else "between units"


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            delay, slack, group, start, end, cells = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{slack}' is not a number")
            cells = cells.split(" ") if cells else []
            rows.append({"delay": delay, "slack": slack, "group": group, "start": start, "end": end,
                         "cells": cells, "class": path_class(group, start, end, cells),
                         "kind": kind(start, end, cells)})
    if not rows:
        sys.exit(f"{path}: no paths")
    return rows


def vt(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else "macro"


def describe(row, raw=False):
    start = row["start"].split("/")[0] + " " + normalize(row["start"].split("/")[-1]) if raw else normalize(row["start"])
    masters = [cell.split("=")[-1] for cell in row["cells"]]
    logic = masters[1:-1]
    shares = collections.Counter(vt(master) for master in logic)
    kinds = collections.Counter(re.sub(r"x\d.*|_ASAP7.*", "", master) for master in logic)
    top = ", ".join(f"{count} {name}" for name, count in kinds.most_common(6))
    vts = ", ".join(f"{shares[name]} {name}" for name in ("SL", "L", "R", "macro") if shares[name])
    return (f"    {start} -> {normalize(row['end'])}\n"
            f"    slack {row['slack']:.1f} ps, {len(logic)} cells deep ({vts}): {top}")


def summary(rows, title, out):
    print(f"{title}", file=out)
    print(f"{'class':48} {'endpoints':>9} {'failing':>7} {'worst ps':>9} {'TNS ps':>10}", file=out)
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    order = [name for name, _ in NAMED if name in classes]
    for name in order:
        members = classes[name]
        failing = [row for row in members if row["slack"] < 0]
        worst = min(row["slack"] for row in members)
        tns = sum(row["slack"] for row in failing)
        print(f"{name:48} {len(members):9} {len(failing):7} {worst:9.1f} {tns:10.1f}", file=out)
    failing = [row for row in rows if row["slack"] < 0]
    print(f"{'all':48} {len(rows):9} {len(failing):7} {min(r['slack'] for r in rows):9.1f} "
          f"{sum(r['slack'] for r in failing):10.1f}", file=out)
    print(file=out)
    print(f"{'kind':48} {'endpoints':>9} {'failing':>7} {'worst ps':>9} {'TNS ps':>10}", file=out)
    kinds = collections.defaultdict(list)
    for row in rows:
        kinds[row["kind"]].append(row)
    for name in sorted(kinds):
        members = kinds[name]
        failing = [row for row in members if row["slack"] < 0]
        print(f"{name:48} {len(members):9} {len(failing):7} {min(r['slack'] for r in members):9.1f} "
              f"{sum(r['slack'] for r in failing):10.1f}", file=out)
    print(file=out)
    return classes, order


def histogram(rows, out):
    edges = [-150, -125, -100, -75, -50, -25, 0, 25, 50, 100, 200]
    counts = collections.Counter()
    for row in rows:
        for low, high in zip([-1e9] + edges, edges + [1e9]):
            if low <= row["slack"] < high:
                counts[(low, high)] += 1
    print("slack histogram, clk_core endpoints", file=out)
    for low, high in zip([-1e9] + edges, edges + [1e9]):
        label = (f"below {high}" if low < -1e8 else f"{low} and above" if high > 1e8 else f"{low} to {high}")
        count = counts[(low, high)]
        print(f"  {label:>16} ps {count:6} {'#' * min(60, (count + 9) // 10)}", file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="CORNER=TABLE")
    parser.add_argument("--period", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as out:
        print(f"Timing by path class of {args.database} at clk_core {args.period} ps, functional mode.", file=out)
        print("Generated by scripts/grade_report.py from the tables of scripts/grade_timing.tcl"
              " (make grade-timing); slacks in ps, one worst path an endpoint.", file=out)
        print(file=out)
        for spec in args.tables:
            corner, path = spec.split("=", 1)
            rows = read_table(path)
            for delay, check in (("max", "setup"), ("min", "hold")):
                part = [row for row in rows if row["delay"] == delay]
                if not part:
                    sys.exit(f"{path}: no {delay} paths")
                classes, order = summary(part, f"{check} at {corner.upper()}", out)
                if delay == "max" and corner == "ss":
                    histogram([row for row in part if row["group"] == "clk_core"], out)
                    print("worst path of each class, setup at SS", file=out)
                    for name in order:
                        worst = min(classes[name], key=lambda row: row["slack"])
                        print(f"  {name}", file=out)
                        print(describe(worst), file=out)
                    print(file=out)
                    print("worst late path out of each register file at SS", file=out)
                    for row in sorted((r for r in rows if r["delay"] == "from"), key=lambda r: r["start"]):
                        print(describe(row, raw=True), file=out)
                    print(file=out)


if __name__ == "__main__":
    main()
