#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SPARE = re.compile(r"^spare_(.+)_(nand2|nor2|inv|buf2|buf4|aoi21|oai21|xor2|dff|tiehi)_(\d+)$")
METAL_OR_VIA = re.compile(r"^(M\d+|V\d+)$")
REGIONS = (("south", "centre", "north"), ("west", "centre", "east"))


# DEF
# The DEF escapes brackets inside names, patch.json keeps them plain.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_def(path):
    components = {}
    nets = {}
    connections = {}
    units = 1000
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else "special"
            elif stripped.startswith("END "):
                section = None
            elif section == "components" and stripped.startswith("- "):
                parts = stripped.split()
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                components[plain(parts[1])] = (parts[2], place)
            elif section == "nets":
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    text = [stripped]
                    nets[name] = text
                elif name is not None:
                    text.append(stripped)
                if name is not None and stripped.endswith(";"):
                    joined = " ".join(text)
                    head = joined.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        connections.setdefault(plain(instance), {})[pin] = name
                    nets[name] = joined
                    name = None
    return units, components, nets, connections


def read_lef_outputs(paths, masters):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "MACRO":
                    macro = parts[1]
                elif parts[0] == "PIN" and macro in masters:
                    pin = parts[1]
                elif parts[0] == "DIRECTION" and macro in masters and pin is not None:
                    if parts[1] == "OUTPUT":
                        outputs.setdefault(macro, set()).add(pin)
                elif parts[0] == "END" and len(parts) > 1 and parts[1] == macro:
                    macro = None
    return outputs


def is_free(instance, group, pins, master, outputs):
    tie = f"spare_{group}_lo"
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            return False
        if net != tie:
            return False
    return True


def region_of(x, y, die):
    column = min(2, int(3 * x / die[0]))
    row = min(2, int(3 * y / die[1]))
    north_south = REGIONS[0][row]
    east_west = REGIONS[1][column]
    if north_south == east_west:
        return "centre"
    if north_south == "centre":
        return east_west
    if east_west == "centre":
        return north_south
    return f"{north_south}-{east_west}"


# GDS
def layer_names(lyp):
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        match = re.match(r"^(\d+)/(\d+)", source)
        words = name.split()
        if match and len(words) >= 4:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:])
    return names


def mask_changes(base_path, eco_path, threads):
    base = db.Layout()
    base.read(base_path)
    eco = db.Layout()
    eco.read(eco_path)
    store = db.DeepShapeStore()
    store.threads = threads
    infos = {(info.layer, info.datatype) for info in base.layer_infos()}
    infos |= {(info.layer, info.datatype) for info in eco.layer_infos()}
    changes = []
    for layer, datatype in sorted(infos):
        counts = []
        texts = []
        for layout in (base, eco):
            index = layout.find_layer(layer, datatype)
            if index is None:
                counts.append(db.Region())
                texts.append(set())
                continue
            shapes = layout.top_cell().begin_shapes_rec(index)
            counts.append(db.Region(shapes, store))
            texts.append({(text.string, str(text.trans)) for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each()})
        difference = (counts[0] ^ counts[1]).count()
        text_difference = len(texts[0] ^ texts[1])
        if difference or text_difference:
            changes.append((layer, datatype, difference, text_difference))
    return changes


def main():
    parser = argparse.ArgumentParser(description="Report of a spare-cell ECO: spares, nets and mask changes.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--patch", required=True, help="patch.json")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, base_components, base_nets, base_connections = read_def(args.base_def)
    _, eco_components, eco_nets, eco_connections = read_def(args.eco_def)
    with open(args.patch) as handle:
        patch = json.load(handle)
    masters = {master for master, _ in eco_components.values()}
    outputs = read_lef_outputs(args.lef, masters)
    die = None
    with open(args.eco_def) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = (int(match.group(3)) - int(match.group(1)), int(match.group(4)) - int(match.group(2)))
                break
    lines = []
    failures = []

    def micron(value):
        return value / units

    # CELLS
    moved = [name for name, record in base_components.items()
             if name in eco_components and eco_components[name] != record]
    removed = [name for name in base_components if name not in eco_components]
    added = [name for name in eco_components if name not in base_components]
    if moved or removed or added:
        failures.append(f"{len(moved)} cells moved or resized, {len(removed)} removed, {len(added)} added in the DEF")

    # SPARES USED
    gate_of_net = {}
    for gate in patch["gates"]:
        for net in gate["outputs"].values():
            gate_of_net[net] = gate
    members = {}
    for instance, pins in eco_connections.items():
        for net in set(pins.values()):
            members.setdefault(net, []).append(instance)
    used = []
    free = {}
    for name, (master, place) in sorted(eco_components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        pins = eco_connections.get(name, {})
        base_free = is_free(name, group, base_connections.get(name, {}), master, outputs)
        if is_free(name, group, pins, master, outputs):
            free.setdefault((kind, region_of(place[0], place[1], die)), []).append(name)
            continue
        if not base_free:
            continue
        joined = []
        for net in set(pins.values()):
            for instance in members[net]:
                other_place = eco_components.get(instance, (None, None))[1]
                if instance != name and other_place is not None:
                    joined.append(abs(other_place[0] - place[0]) + abs(other_place[1] - place[1]))
        output_net = next((net for pin, net in pins.items() if pin in outputs.get(master, ())), None)
        gate = gate_of_net.get(output_net, {})
        role = gate.get("name", "hold buffer" if output_net and output_net.startswith("eco_hold_") else "?")
        used.append((name, kind, master, place, role, joined, pins))

    lines.append("Spare-cell ECO of the routed base")
    lines.append(f"Generated by scripts/eco_report.py from {args.base_def} and {args.eco_def}, "
                 f"{args.base_gds} and {args.eco_gds}, and {args.patch}; distances in um.")
    lines.append("")
    hold_buffers = sum(1 for item in used if item[4] == "hold buffer")
    lines.append("spares used")
    lines.append(f"{'gate':<12}{'spare':<26}{'kind':<7}{'x':>9}{'y':>9}  {'joins':>5} {'mean':>7} {'farthest':>9}")
    for name, kind, master, place, gate, joined, pins in sorted(used, key=lambda item: (len(item[4]), item[4])):
        mean = sum(joined) / len(joined) if joined else 0
        farthest = max(joined) if joined else 0
        lines.append(f"{gate:<12}{name:<26}{kind:<7}{micron(place[0]):>9.3f}{micron(place[1]):>9.3f}  "
                     f"{len(joined):>5} {micron(mean):>7.2f} {micron(farthest):>9.2f}")
    lines.append(f"{len(used)} spares used, {hold_buffers} of them hold buffers; "
                 "'joins' counts the other cells on the spare's nets")
    if len(used) - hold_buffers != len(patch["gates"]) or any(item[4] == "?" for item in used):
        failures.append(f"{len(used)} spares used for {len(patch['gates'])} patch gates and {hold_buffers} hold buffers")
    lines.append("")

    # REGISTERS
    # A hold buffer stands between a patch net and the pin it feeds.
    buffered = {}
    for name, kind, master, place, role, joined, pins in used:
        if role == "hold buffer":
            output = next(net for pin, net in pins.items() if pin in outputs.get(master, ()))
            buffered[output] = (name, next(net for pin, net in pins.items() if pin not in outputs.get(master, ())))
    lines.append("moved register pins")
    if not patch["registers"]:
        lines.append("(none, the patch changes no register)")
    for move in patch["registers"]:
        instance = move["instance"]
        net = eco_connections.get(instance, {}).get(move["pin"])
        path = [net]
        while path[-1] in buffered and len(path) < 10:
            path.append(buffered[path[-1]][1])
        lines.append(f"{instance}/{move['pin']}: {move['from']} -> " + " <- ".join(
            [path[0]] + [f"{buffered[net][0]} <- {source}" for net, source in zip(path, path[1:])]))
        if path[-1] != move["to"]:
            failures.append(f"{instance}/{move['pin']} is on {net}, not on {move['to']}")
    lines.append("")

    # NETS
    rerouted = sorted(name for name, text in eco_nets.items() if base_nets.get(name) != text)
    lines.append(f"nets rerouted or new: {len(rerouted)}")
    for name in rerouted:
        pins = len(re.findall(r"\( \S+ \S+ \)", eco_nets[name].split("+")[0]))
        state = "new" if name not in base_nets else "rerouted"
        lines.append(f"  {name:<40} {pins:>4} pins  {state}")
    gone = sorted(name for name in base_nets if name not in eco_nets)
    if gone:
        lines.append(f"nets of the base without a net in the ECO: {len(gone)}")
        failures.append(f"{len(gone)} nets of the base are gone")
    lines.append("")

    # SPARES LEFT
    kinds = sorted({kind for kind, _ in free})
    regions = sorted({region for _, region in free})
    lines.append("spares left by kind and region")
    lines.append(f"{'region':<14}" + "".join(f"{kind:>7}" for kind in kinds))
    for region in regions:
        lines.append(f"{region:<14}" + "".join(f"{len(free.get((kind, region), [])):>7}" for kind in kinds))
    lines.append(f"{'all':<14}" + "".join(
        f"{sum(len(free.get((kind, region), [])) for region in regions):>7}" for kind in kinds))
    lines.append("")

    # MASKS
    names = layer_names(args.lyp)
    changes = mask_changes(args.base_gds, args.eco_gds, args.threads)
    lines.append("mask change list: GDS layers whose shapes differ between base and ECO")
    lines.append(f"{'layer':<10}{'name':<18}{'shapes':>9}{'texts':>7}  kind")
    for layer, datatype, shapes, texts in changes:
        name = names.get((layer, datatype), "unknown")
        metal = bool(METAL_OR_VIA.match(name.split()[0])) if name != "unknown" else False
        lines.append(f"{f'{layer}/{datatype}':<10}{name:<18}{shapes:>9}{texts:>7}  {'metal or via' if metal else 'OTHER'}")
        if not metal:
            failures.append(f"layer {layer}/{datatype} ({name}) changed, which is no metal or via layer")
    if not changes:
        lines.append("(no layer differs)")
    lines.append("")

    if not patch["gates"] and not patch["registers"] and (rerouted or changes):
        failures.append(f"the patch is empty, yet {len(rerouted)} nets and {len(changes)} layers differ from the base")

    if failures:
        lines.append("ECO REPORT FAIL")
        lines.extend(f"  {failure}" for failure in failures)
    elif not used and not changes:
        lines.append("ECO REPORT PASS: no spare used, no mask changed, no cell added, removed or moved")
    else:
        lines.append("ECO REPORT PASS: metal and via layers only, no cell added, removed or moved")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(failures):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
