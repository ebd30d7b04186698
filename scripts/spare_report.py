#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# Spares are named spare_<region><group>_<kind>_<n>, and each group's tie cell
# spare_<region><group>_tie drives the net spare_<region><group>_lo.
SPARE = re.compile(r"^spare_([a-z]+)(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_([a-z]+)(\d+)_tie$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}


def read_def(path):
    units = 1000
    components = {}
    nets = collections.defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            if section == "components":
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            else:
                name = text.split()[1].replace("\\", "")
                if not (name.startswith("spare_") or "spare_" in text):
                    continue
                head = text.split("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[name].append((inst.replace("\\", ""), pin))
    return components, nets


def census(components, nets):
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for inst, pin in members:
            if inst.startswith("spare_"):
                pins[inst][pin] = net
    rows = []
    for name, (master, x, y) in sorted(components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        region, group, kind, _ = match.groups()
        tie_net = f"spare_{region}{group}_lo"
        connected = pins.get(name, {})
        inputs = {pin: net for pin, net in connected.items() if pin not in OUTPUT_PINS}
        outputs = {pin: net for pin, net in connected.items() if pin in OUTPUT_PINS}
        free = not outputs and all(net == tie_net for net in inputs.values())
        rows.append({"name": name, "region": region, "group": f"{region}{group}", "kind": kind,
                     "master": master, "x": x, "y": y, "free": free})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout by kind and region.")
    parser.add_argument("def_file")
    parser.add_argument("--list", action="store_true", help="print every spare group with its place")
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_file)
    rows = census(components, nets)
    ties = [name for name in components if TIE.match(name)]
    if not rows:
        print(f"spares: none in {arguments.def_file}")
        return 1
    groups = sorted({row["group"] for row in rows})
    if len(ties) != len(groups):
        print(f"spares: {len(ties)} tie cells for {len(groups)} groups")
        return 1

    kinds = sorted({row["kind"] for row in rows})
    regions = sorted({row["region"] for row in rows})
    print(f"spares: {arguments.def_file}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(rows)}")
    print(f"FIGURE spare_cells_free {sum(row['free'] for row in rows)}")
    header = f"{'kind':8s}{'master':24s}" + "".join(f"{region:>12s}" for region in regions) + f"{'all':>12s}"
    print("free / placed by kind and region")
    print(header)
    for kind in kinds:
        line = f"{kind:8s}{next(row['master'] for row in rows if row['kind'] == kind):24s}"
        for region in regions + [None]:
            chosen = [row for row in rows if row["kind"] == kind and (region is None or row["region"] == region)]
            line += f"{sum(row['free'] for row in chosen):>6d} / {len(chosen):<3d}"
        print(line)
    groups_by_region = collections.Counter(group.rstrip("0123456789") for group in groups)
    print("groups by region: " + ", ".join(f"{region} {groups_by_region[region]}" for region in regions))
    if arguments.list:
        for group in groups:
            members = [row for row in rows if row["group"] == group]
            x = min(row["x"] for row in members)
            y = min(row["y"] for row in members)
            used = [row["name"] for row in members if not row["free"]]
            print(f"group {group:10s} at {x:8.3f} {y:8.3f}  {len(members) - len(used)} free" +
                  (f", used: {' '.join(used)}" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
