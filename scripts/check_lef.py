#!/usr/bin/env python3
import argparse
import re
import sys

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


# LEF
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S)
    if not macro:
        raise SystemExit(f"check_lef: no macro in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    lef = {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": {}}
    for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", body, re.S):
        pin_body = pin.group(2)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    obstruction = re.search(r"\n  OBS(.*?)\n  END", body, re.S)
    lef["obstructions"] = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                lef["obstructions"].setdefault(layer, []).append(
                    tuple(float(value) for value in words[1:5]))
    return lef


# DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pins = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", entry)
        if place.group(3) != "N":
            raise SystemExit(f"check_lef: pin {name} has orientation {place.group(3)}, which this check does not turn")
        x, y = float(place.group(1)), float(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            shapes.append((layer, tuple(round(value, 3) for value in (
                (x + float(x0)) / units, (y + float(y0)) / units,
                (x + float(x1)) / units, (y + float(y1)) / units))))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    return {"die": die, "pins": pins}


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if x0 <= 0.0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    if y0 <= 0.0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    return "+".join(edges) or "inside"


def main():
    parser = argparse.ArgumentParser(description="Checks the block's abstract LEF against the final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="planned outline in um")
    parser.add_argument("--release", metavar="LEF", help="a release's LEF whose outline and pins this one keeps")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    layout = read_def(args.def_file)
    misses = []

    # OUTLINE
    width, height = lef["size"]
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        misses.append(f"outline {width:.3f} x {height:.3f} um, the DEF's die is {die_width:.3f} x {die_height:.3f}")
    if args.outline and (abs(width - args.outline[0]) > 0.0005 or abs(height - args.outline[1]) > 0.0005):
        misses.append(f"outline {width:.3f} x {height:.3f} um, planned {args.outline[0]:.3f} x {args.outline[1]:.3f}")
    print(f"check_lef: outline {width:.3f} x {height:.3f} um")

    # SIGNAL PINS
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        misses.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        misses.append(f"pin {name} of the LEF is not in the DEF")
    edges = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            misses.append(f"pin {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            misses.append(f"pin {name} has {lef_pin['shapes']} in the LEF, {def_pin['shapes']} in the DEF")
            continue
        for layer, rect in lef_pin["shapes"]:
            edge = edge_of(rect, width, height)
            if edge == "inside":
                misses.append(f"pin {name} on {layer} does not reach an edge")
            edges.setdefault((edge, layer), []).append(name)
    for (edge, layer), names in sorted(edges.items()):
        print(f"check_lef: {len(names)} signal pins on the {edge} edge on {layer}")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        lef_pin = lef["pins"].get(name)
        def_pin = layout["pins"].get(name)
        if lef_pin is None or lef_pin["use"] != use:
            misses.append(f"supply pin {name} with USE {use} is missing from the LEF")
            continue
        if def_pin is None or lef_pin["shapes"] != def_pin["shapes"]:
            misses.append(f"supply pin {name} has other shapes in the LEF than in the DEF")
            continue
        layers = sorted({layer for layer, rect in lef_pin["shapes"]})
        print(f"check_lef: supply pin {name}, {len(lef_pin['shapes'])} shapes on {', '.join(layers)}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED_LAYERS:
        if layer not in lef["obstructions"]:
            misses.append(f"no obstruction on {layer}")
    obstructed = [layer for layer in OBSTRUCTED_LAYERS if layer in lef["obstructions"]]
    print(f"check_lef: obstructions on {', '.join(obstructed) or 'no layer'}")

    # PINS OF A RELEASE
    if args.release:
        release = read_lef(args.release)
        if release["size"] != lef["size"]:
            misses.append(f"outline {width:.3f} x {height:.3f} um, {release['size'][0]:.3f} x "
                          f"{release['size'][1]:.3f} in {args.release}")
        release_signals = {name for name, pin in release["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(release_signals ^ lef_signals):
            misses.append(f"pin {name} is in only one of the LEF and {args.release}")
        moved = [name for name in sorted(release_signals & lef_signals)
                 if release["pins"][name]["shapes"] != lef["pins"][name]["shapes"]
                 or release["pins"][name]["direction"] != lef["pins"][name]["direction"]]
        for name in moved:
            misses.append(f"pin {name} has {lef['pins'][name]['shapes']} in the LEF, "
                          f"{release['pins'][name]['shapes']} in {args.release}")
        print(f"check_lef: {len(release_signals & lef_signals) - len(moved)} of {len(release_signals)} signal pins "
              f"as in {args.release}")

    for miss in misses:
        print(f"check_lef: MISS {miss}")
    print(f"check_lef: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
