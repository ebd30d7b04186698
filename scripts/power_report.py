#!/usr/bin/env python3
"""Power of a stage by group and by unit, with the register files' fixed figure."""

import argparse
import json
import re
import tomllib
from collections import Counter, defaultdict

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
PARTS = ("internal", "switching", "leakage", "total")


def read_masters(path):
    masters = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-":
                masters[fields[1].replace("\\", "")] = fields[2]
    return masters


# Synthesis names its own gates _NNN_, with no unit; the layout's buffers,
# trees, spares and taps have no unit either.
def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    return "(synthesis)" if re.fullmatch(r"_\d+_", instance) else "(layout)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits", required=True, help="the grade's limits, whose [power] macro_mw gives each macro's mW")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = json.load(open(args.groups))
    # The timer escapes brackets that are no bus index, which JSON does not allow.
    instances = json.loads(re.sub(r"\\([\[\]])", r"\1", open(args.instances).read()))
    masters = read_masters(args.def_file)
    fixed_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    duration = re.search(r"\(DURATION\s+(\d+)", open(args.activity).read(2000))
    workload_ns = int(duration.group(1)) / 1000.0

    # FIXED REGISTER-FILE FIGURE
    fixed = {name: fixed_mw[master] for name, master in masters.items() if master in fixed_mw}
    fixed_masters = [masters[name] for name in fixed]
    added = sum(fixed.values())

    # UNITS
    units = defaultdict(lambda: dict.fromkeys(PARTS + ("fixed",), 0.0))
    for entry in instances:
        unit = units[unit_of(entry["name"])]
        for part in PARTS:
            unit[part] += 1000.0 * entry[part]
    for name, value in fixed.items():
        units[unit_of(name)]["fixed"] += value
        units[unit_of(name)]["total"] += value

    mw = {group: {part: 1000.0 * groups[group][part] for part in PARTS} for group in GROUPS + ("Total",)}
    total = mw["Total"]["total"] + added
    figures = {
        "power_mw": total,
        "internal_power_mw": mw["Total"]["internal"],
        "switching_power_mw": mw["Total"]["switching"],
        "leakage_power_mw": mw["Total"]["leakage"],
        "clock_power_mw": mw["Clock"]["total"],
        "sequential_power_mw": mw["Sequential"]["total"],
        "combinational_power_mw": mw["Combinational"]["total"],
        "macro_power_mw": mw["Macro"]["total"] + added,
        "workload_ns": workload_ns,
        "workload_energy_nj": total * workload_ns / 1000.0,
    }

    lines = [
        f"power estimate of {args.stage} at TT, clk_core {args.period} ps, parasitics estimated from placement",
        f"activity of the bench's workload run on the RTL, {workload_ns:.2f} ns",
        "register files: " + ", ".join(f"{count} {master} at {fixed_mw[master]:g} mW each"
                                       for master, count in sorted(Counter(fixed_masters).items()))
        + f", {added:.2f} mW added",
        "",
        f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'fixed':>8}{'total':>9}  mW",
    ]
    for group in GROUPS:
        extra = added if group == "Macro" else 0.0
        row = mw[group]
        lines.append(f"{group.lower():<16}{row['internal']:>10.3f}{row['switching']:>11.3f}{row['leakage']:>10.3f}"
                     f"{extra:>8.3f}{row['total'] + extra:>9.3f}")
    row = mw["Total"]
    lines.append(f"{'total':<16}{row['internal']:>10.3f}{row['switching']:>11.3f}{row['leakage']:>10.3f}"
                 f"{added:>8.3f}{total:>9.3f}")
    lines += ["", "units, by the first level of instance names; (synthesis) holds the gates that synthesis named",
              "by number alone, (layout) the cells that the layout added", "",
              f"{'unit':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'fixed':>8}{'total':>9}{'share':>8}"]
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"{name:<16}{unit['internal']:>10.3f}{unit['switching']:>11.3f}{unit['leakage']:>10.3f}"
                     f"{unit['fixed']:>8.3f}{unit['total']:>9.3f}{100.0 * unit['total'] / total:>7.1f}%")
    lines.append("")
    lines += [f"FIGURE {name} {value:.4f}" for name, value in figures.items()]
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
