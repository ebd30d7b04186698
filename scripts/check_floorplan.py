#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Edge that a macro's pins face in each DEF orientation. The register files
# have their pins on the west edge when unturned.
PIN_FACING = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
RING_ORIENT = {0: "S", 1: "FS"}  # R180 on the left of a pair, MX on the right
SETTINGS = [
    "cell_lefs", "macro_masters", "core_utilization", "die_aspect", "macro_halo",
    "scan_chains", "scan_first_stage", "signal_layers", "clock_layers", "supply_pin_layer",
    "die_width", "die_height", "core_margin",
]
TOP_LAYER = 7


def read_settings():
    script = "source {flow/settings.tcl}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    script += 'foreach {clock ports} $scan_port_clocks {puts "scan_port_clock\\t$clock [join $ports ,]"}\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                          cwd=ROOT, check=True).stdout
    values = {}
    port_clocks = {}
    for line in text.splitlines():
        name, value = line.split("\t", 1)
        if name == "scan_port_clock":
            clock, ports = value.split(" ")
            for port in ports.split(","):
                port_clocks[int(port)] = clock
        else:
            values[name] = value
    values["scan_port_clocks"] = port_clocks
    return values


def read_lefs(paths):
    """Size and pin directions of every cell and site."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def statements(lines):
    """Statements of a DEF section, each a list of words up to its ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    body = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]),
                                   float(words[11]), words[2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section is not None:
            body.append(line)
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(x / scale, y / scale, count, step / scale, site)
                      for x, y, count, step, site in design["rows"]]
    for component in design["components"].values():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        pin["x"] /= scale
        pin["y"] /= scale
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            component = {"master": words[2], "x": 0.0, "y": 0.0, "orient": "N", "status": ""}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.update(status=word, x=float(words[index + 2]),
                                     y=float(words[index + 3]), orient=words[index + 5])
            design["components"][name] = component
        elif section == "PINS":
            pin = {"x": 0.0, "y": 0.0, "layer": "", "net": "", "direction": ""}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER" and not pin["layer"]:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin.update(x=float(words[index + 2]), y=float(words[index + 3]))
            design["pins"][name] = pin
        elif section == "NETS":
            terminals = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = terminals


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
            print(f"pass: {message}")
        else:
            self.failed += 1
            print(f"FAIL: {message}")


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def interface_edges():
    """Port name and edge from the port table of the interface note."""
    with open(os.path.join(ROOT, "doc", "interface.rst")) as note:
        text = note.read()
    table = text.split("Ports\n-----", 1)[1].split("\nResets\n", 1)[0]
    edges = {}
    for row in re.split(r"\n   \* - ", table)[2:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ?", row)]
        for port in re.findall(r"``([a-z_]+)", cells[0]):
            edges[port] = cells[4]
    return edges


def core_box(design, cells):
    """Box of the placement rows, which the core spans."""
    x_min = min(row[0] for row in design["rows"])
    y_min = min(row[1] for row in design["rows"])
    x_max = max(row[0] + row[2] * row[3] for row in design["rows"])
    y_max = max(row[1] + cells[row[4]]["size"][1] for row in design["rows"])
    return x_min, y_min, x_max, y_max


def footprint(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_outline(checker, design, cells, settings):
    """Die and core against the outline fixed in the settings, in um."""
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin = float(settings["core_margin"])
    fixed_die = (0.0, 0.0, width, height)
    fixed_core = (margin, margin, width - margin, height - margin)
    die = tuple(design["die"])
    checker.check(all(abs(a - b) < 0.001 for a, b in zip(die, fixed_die)),
                  "die " + " ".join(f"{v:.3f}" for v in die) + " um, fixed at "
                  + " ".join(f"{v:.3f}" for v in fixed_die))
    core = core_box(design, cells)
    checker.check(all(abs(a - b) < 0.001 for a, b in zip(core, fixed_core)),
                  "core " + " ".join(f"{v:.3f}" for v in core) + " um, fixed at "
                  + " ".join(f"{v:.3f}" for v in fixed_core))


def check_utilization(checker, design, cells, settings):
    x_min, y_min, x_max, y_max = core_box(design, cells)
    core = (x_max - x_min) * (y_max - y_min)
    used = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
               for c in design["components"].values() if c["master"] in cells)
    share = used / core
    target = float(settings["core_utilization"])
    checker.check(abs(share - target) <= 0.01,
                  f"utilization at the floorplan {100 * share:.2f}% against {100 * target:.0f}%")
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    checker.check(abs(width / height - float(settings["die_aspect"])) <= 0.01,
                  f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")


def check_macros(checker, design, cells, settings):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in settings["macro_masters"].split()}
    checker.check(len(macros) == 10, f"{len(macros)} macros placed")
    core = core_box(design, cells)
    rings = {}
    reference = fifo = None
    for name, component in macros.items():
        found = re.search(r"u_ring_([0-7])", name)
        if found:
            rings[int(found.group(1))] = component
        elif "u_reference" in name:
            reference = component
        elif "u_hit_fifo" in name:
            fifo = component

    for channel, ring in sorted(rings.items()):
        expected = RING_ORIENT[channel % 2]
        checker.check(ring["orient"] == expected,
                      f"u_ring_{channel} is {ring['orient']}, the plan wants {expected}")
    ordered = sorted(rings, key=lambda channel: rings[channel]["x"])
    checker.check(ordered == list(range(8)), "rings stand west to east in channel order")
    checker.check(len({round(ring["y"], 3) for ring in rings.values()}) == 1,
                  "rings stand in one row")
    for pair in range(4):
        left = footprint(rings[2 * pair], cells)
        right = footprint(rings[2 * pair + 1], cells)
        checker.check(right[0] - left[2] > 2 * float(settings["macro_halo"]),
                      f"pair {pair} has a channel of {right[0] - left[2]:.2f} um")
    ring_top = max(footprint(ring, cells)[3] for ring in rings.values())
    ring_bottom = min(ring["y"] for ring in rings.values())
    checker.check(ring_bottom > core[1] + 5.0, f"ring row {ring_bottom - core[1]:.1f} um above the core's south edge")

    box = footprint(reference, cells)
    checker.check(PIN_FACING.get(reference["orient"]) == "east" and abs(box[0] - core[0]) < 1.0
                  and box[1] >= ring_top,
                  f"u_reference at the west edge above the rings, pins facing east ({reference['orient']})")
    box = footprint(fifo, cells)
    centre = (design["die"][0] + design["die"][2]) / 2
    checker.check(PIN_FACING.get(fifo["orient"]) == "east" and box[2] < centre
                  and core[3] - box[3] < 1.0,
                  f"u_hit_fifo at the north edge west of centre, pins facing east ({fifo['orient']})")

    # KEEP-OUTS
    halo = float(settings["macro_halo"]) - 0.001
    zones = [footprint(macro, cells) for macro in macros.values()]
    zones = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in zones]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["master"] not in cells:
            continue
        x0, y0, x1, y1 = footprint(component, cells)
        for zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                intruders.append(name)
    checker.check(not intruders, f"no cell within {settings['macro_halo']} um of a macro"
                  + (f" ({len(intruders)}, first {intruders[0]})" if intruders else ""))


def check_pins(checker, design):
    edges = interface_edges()
    die = design["die"]
    wrong = []
    signals = {name: pin for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")}
    for name, pin in signals.items():
        port = name.split("[")[0]
        if port not in edges:
            wrong.append(f"{name} not in the interface note")
        elif edge_of(pin["x"], pin["y"], die) != edges[port]:
            wrong.append(f"{name} on the {edge_of(pin['x'], pin['y'], die)} edge")
    checker.check(not wrong, f"{len(signals)} pins on the edges of the interface note"
                  + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))

    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    clk_core = design["pins"]["clk_core"]
    clk_adc = design["pins"]["clk_adc"]
    checker.check(abs(clk_core["y"] - middle_y) < 1.0, "clk_core at the middle of the west edge")
    checker.check(abs(clk_adc["x"] - middle_x) < 1.0, "clk_adc at the middle of the south edge")
    xs = [design["pins"][f"adc_data[{bit}]"]["x"] for bit in range(384)]
    checker.check(all(a < b for a, b in zip(xs, xs[1:])),
                  "adc_data bits run west to east, channel by channel")


def check_layers(checker, design, settings):
    def layer_range(text):
        low, high = (int(layer.lstrip("M")) for layer in text.split("-"))
        return low, high

    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        checker.check(1 <= low <= high <= TOP_LAYER, f"{key} {settings[key]} within M1 to M{TOP_LAYER}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["net"] not in ("VDD", "VSS")}
    checker.check(all(int(layer.lstrip("M")) <= TOP_LAYER for layer in pin_layers),
                  f"signal pins on {' '.join(sorted(pin_layers))}")
    checker.check(int(settings["supply_pin_layer"].lstrip("M")) <= TOP_LAYER,
                  f"supply pins on {settings['supply_pin_layer']}")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def clock_of(instance, design, cells, drivers):
    """Port at the root of an instance's clock, through buffers and gates."""
    net = design["instance_nets"][instance].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        pins = design["instance_nets"][inst]
        master = cells[design["components"][inst]["master"]]
        inputs = [name for name, direction in master["pins"].items()
                  if direction == "INPUT" and name in pins]
        net = pins.get("CLK") if "CLK" in inputs else (pins[inputs[0]] if len(inputs) == 1 else None)
    return None


def scan_loads(net, design):
    """Scan inputs and ports that a net reaches, through buffers."""
    flops = []
    ports = []
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            ports.append(pin)
        elif pin == "SI":
            flops.append(inst)
        elif is_buffer(design["components"][inst]["master"]) and pin == "A":
            more_flops, more_ports = scan_loads(design["instance_nets"][inst].get("Y"), design)
            flops += more_flops
            ports += more_ports
    return flops, ports


def check_scan(checker, design, cells, settings):
    instance_nets = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            instance_nets.setdefault(inst, {})[pin] = net
            master = cells.get(design["components"][inst]["master"])
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    design["instance_nets"] = instance_nets

    scan_flops = {name for name, c in design["components"].items()
                  if "SI" in cells.get(c["master"], {"pins": {}})["pins"]}
    chains = int(settings["scan_chains"])
    first_stage = settings["scan_first_stage"]
    seen = set()
    lengths = {}
    faults = []
    for index in range(chains):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        order = []
        while True:
            flops, ports = scan_loads(net, design)
            if f"scan_out[{index}]" in ports and not flops:
                break
            if len(flops) != 1 or flops[0] in seen:
                faults.append(f"chain {index} breaks after {len(order)} flops")
                order = []
                break
            seen.add(flops[0])
            order.append(flops[0])
            net = instance_nets[flops[0]].get("QN")
        if not order:
            continue
        clocks = {clock_of(inst, design, cells, drivers) for inst in order}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}")
            continue
        if first_stage in order[-1]:
            faults.append(f"chain {index} ends on {order[-1]}")
        clock = clocks.pop()
        if settings["scan_port_clocks"].get(index) != clock:
            faults.append(f"chain {index} runs on {clock}, its port on "
                          f"{settings['scan_port_clocks'].get(index)}")
        lengths.setdefault(clock, []).append(len(order))
    checker.check(not faults, f"{chains} chains from scan_in to scan_out, one clock each, as its port"
                  + (f" ({'; '.join(faults[:3])})" if faults else ""))
    checker.check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops stitched")
    for clock, counts in sorted(lengths.items()):
        checker.check(max(counts) - min(counts) <= 1,
                      f"{clock}: {len(counts)} chains of {min(counts)} to {max(counts)} flops")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the floorplan and the placed design to the plan's floorplan and scan rules.")
    parser.add_argument("placed", nargs="?", default="build/4_place.def")
    parser.add_argument("--floorplan", default="build/2_floorplan.def")
    arguments = parser.parse_args()

    settings = read_settings()
    cells = read_lefs(settings["cell_lefs"].split())
    checker = Checker()

    floorplan = read_def(arguments.floorplan)
    check_outline(checker, floorplan, cells, settings)
    check_utilization(checker, floorplan, cells, settings)

    placed = read_def(arguments.placed)
    check_macros(checker, placed, cells, settings)
    check_pins(checker, placed)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, cells, settings)

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
