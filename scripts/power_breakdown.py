import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
ANONYMOUS = re.compile(r"^_\d+_$")
WRAPPER = re.compile(r"^u_(ring_\d+|reference|hit_fifo)\.")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
PIN_GROUPS = ["rclk", "wclk", "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in", "rdata_out"]
TOLERANCE_MW = 0.01
MACRO_TOLERANCE = 0.05
IDLE_SHARE = 0.2

# A window is 13 samples from an offset of 0 to 3 in 4-sample words, and a
# reference is 32 points of 32 bits in 64-bit words.
RING_WORDS = (3 + 13 + 3) // 4
REFERENCE_WORDS = 32 * 32 // 64

# First match wins. The group n is the instance number of a repeated unit.
UNITS = [(re.compile(pattern), label, family) for pattern, label, family in [
    (r"u_fe_(?P<n>\d+)\.", "front end {}", "front ends"),
    (r"u_ring_(?P<n>\d+)\.u_mem$", "ring {} macro", "rings"),
    (r"u_ring_(?P<n>\d+)\.", "ring {} wrapper", "rings"),
    (r"u_tfifo_(?P<n>\d+)\.", "trigger FIFO {}", "trigger FIFOs"),
    (r"u_window\.u_arbiter\.", "arbiter", None),
    (r"u_window\.u_fetch\.", "window fetch", None),
    (r"u_window\.u_interp\.", "interpolator", None),
    (r"u_window\.", "window path, other", None),
    (r"u_engine\.u_correlator\.(peak_|previous|plus_wait|u_previous_gate)", "peak tracking", None),
    (r"u_engine\.u_correlator\.", "MAC lanes", None),
    (r"u_engine\.u_fit\.", "fit and divider", None),
    (r"u_engine\.u_gain(_gate)?\.", "gain divider", None),
    (r"u_engine\.u_reference\.", "reference logic and update", None),
    (r"u_engine\.u_hit_output\.|u_hit_fifo\.", "hit output and hit FIFO", None),
    (r"u_engine\.", "other engine logic", None),
    (r"u_reference\.", "reference RAM", None),
    (r"u_control\.", "control and AHB", None),
    (r"u_(reset_gen|coarse)\.", "resets and coarse time", None),
]]
OTHERS = [(re.compile(pattern), label) for pattern, label in [
    (r"hold\d", "hold buffers"),
    (r"(rebuffer|fanout|input|output|load_slew)\d", "repair buffers"),
    (r"spare_", "spares"),
    (r"(FILLER|TAP|PHY_EDGE)", "fill and taps"),
]]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def require(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# INPUTS
def read_figures(run):
    figures = json.loads(require(run / "report.json").read_text()).get("checks", {}).get("power", {}).get("figures")
    if not isinstance(figures, dict):
        fail(f"{run / 'report.json'} has no checks.power.figures section")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{run / 'report.json'} lacks the power figures {', '.join(missing)}")
    return {name: figures[name]["value"] for name in FIGURES}


def read_instances(path):
    lines = require(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the instance table header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not all(re.fullmatch(r"[-+.\deE]+", value) for value in fields[2:]):
            fail(f"{path} line {number} is not an instance row: {line!r}")
        instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    return instances


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = require(path).read_text().splitlines()
    # The file ends on the loop that applies the table.
    end = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    tail = "".join(lines[end:])
    if any(pattern.match(line) for line in lines[end:]) or tail.count("{") != tail.count("}"):
        fail(f"{path} line {end + 1}: the closing loop is not the end of the file")
    activity = {}
    for number, line in enumerate(lines[:end], 1):
        match = pattern.match(line)
        if not match and line.strip():
            fail(f"{path} line {number} is not an activity line: {line!r}")
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity or fail(f"{path} holds no activity")


def read_bench(path):
    text = require(path).read_text()
    channels = {int(match[0]): [int(value) for value in match[1:]] for match in re.findall(
        r"^channel (\d+): (\d+) of (\d+) hits, DROPS (\d+), OVERFLOWS (\d+), FOLDS (\d+)", text, re.M)}
    periods = {name: float(period) for name, period in re.findall(r"^SIGNOFF clock (\S+) (\S+) \d+", text, re.M)}
    reset = re.search(r"^SIGNOFF reset (\S+) (\S+)", text, re.M)
    if not channels or not periods or not reset:
        fail(f"{path} lacks the channel, clock or reset lines of the workload")
    return channels, periods, float(reset.group(2)) - float(reset.group(1))


LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;]*);|(\}))')
PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_scale(text):
    match = re.fullmatch(r'"?\s*([\d.]+)\s*,?\s*([fpnum]?)[a-zA-Z]*\s*"?', text)
    if not match:
        fail(f"unreadable Liberty unit {text!r}")
    return float(match.group(1)) * PREFIX[match.group(2)]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", require(path).read_text(), flags=re.S).replace("\\\n", " ")
    stack = [{"kind": "file", "attrs": {}, "groups": []}]
    position, end = 0, len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: cannot read the Liberty text near {text[position:position + 40]!r}")
        position = match.end()
        group, args, brace, attribute, value, close = match.groups()
        if close:
            stack.pop()
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif brace == "{":
            stack[-1]["groups"].append({"kind": group, "name": args.strip().strip('"'), "attrs": {}, "groups": []})
            stack.append(stack[-1]["groups"][-1])
        else:
            stack[-1]["attrs"][group] = args.strip()
    library = stack[0]["groups"][0]
    units = library["attrs"]
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = {}
    for pin in (group for group in cell["groups"] if group["kind"] in ("pin", "bus")):
        tables = []
        for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
            values = [float(number) for table in power["groups"] if table["kind"] in ("rise_power", "fall_power")
                      for number in re.findall(r"[-\d.eE+]+", table["attrs"]["values"])]
            tables.append((power["attrs"].get("when"), sum(values) / len(values)))
        pins[pin["name"]] = (pin["kind"], tables)
    return {"cell": cell["name"], "pins": pins,
            "energy_j": unit_scale(units["capacitive_load_unit"]) * unit_scale(units["voltage_unit"]) ** 2,
            "leakage_w": float(cell["attrs"]["cell_leakage_power"]) * unit_scale(units["leakage_power_unit"]),
            "units": (units["capacitive_load_unit"], units["voltage_unit"])}


def read_netlist(path):
    cells = {}
    statement = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
    for master, name, body in statement.findall(require(path).read_text()):
        pins = {pin: [net.strip().lstrip("\\") for net in re.findall(r"\\\S+|[^\s,{}]+", nets)]
                for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} holds no cells")
    return cells


# NAMES
def family_of(key):
    return UNITS[key[0]][2] if key and key[0] < len(UNITS) else None


def unit_of(name):
    for order, (pattern, label, _) in enumerate(UNITS):
        match = pattern.match(name)
        if match:
            number = match.groupdict().get("n")
            return order, int(number) if number else -1, label.format(number)
    return None


def row_of(name, master, tree):
    if name in tree:
        return 60, int(tree[name]), "clock tree, gated" if tree[name] else "clock tree, ungated"
    for order, (pattern, label) in enumerate(OTHERS):
        if pattern.match(name):
            return 70 + order, -1, label
    key = unit_of(name)
    if key and master.startswith("ICG") and not WRAPPER.match(name):
        return 40 + key[0], -1, f"clock gates, {family_of(key) or key[2]}"
    return key


def group_name(name):
    name = re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))
    return re.sub(r"^u_(fe|tfifo|ring)_\d+", r"u_\1_*", name)


# CLOCK TREE
def trace_clocks(cells, driver):
    memo, tree, source = {}, {}, {}

    def nearest(net):
        path = []
        while net not in memo:
            cell = driver.get(net)
            master = cells[cell][0] if cell else ""
            if cell is None:
                memo[net] = ("port", net)
            elif master.startswith("ICG") or not REPEATER.match(master):
                memo[net] = ("gate" if master.startswith("ICG") else "other", cell)
            else:
                path.append((net, cell))
                net = cells[cell][1]["A"][0]
        for step, cell in path:
            memo[step] = memo[net]
            tree[cell] = memo[net][0] == "gate"
        return memo[net]

    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            for pin in CLOCK_PINS & pins.keys():
                source[name, pin] = nearest(pins[pin][0])
    return source, tree


def root_of(name, pin, source):
    kind, where = source[name, pin]
    while kind == "gate":
        kind, where = source[where, "CLK"]
    return where if kind == "port" else None


# ATTRIBUTION
def attribute(cells, loads, tree, instances):
    sinks = sorted((unit_of(name), name) for name, (master, _) in cells.items()
                   if SEQUENTIAL.match(master) and unit_of(name))
    bit = {name: index for index, (_, name) in enumerate(sinks)}

    # Bit range of each unit
    ranges = {}
    for index, (key, _) in enumerate(sinks):
        ranges.setdefault(key, [index, index])[1] = index + 1

    def fanout(cell):
        return [load for pin, nets in cells[cell][1].items() if pin in OUTPUT_PINS
                for net in nets for load, _ in loads.get(net, ())]

    # Each cell's reached sinks are bits of one integer, with the sinks of a unit side by side.
    reach, entered = {}, set()
    for start in (name for name in instances if ANONYMOUS.match(name) and name in cells and name not in tree):
        stack = [start]
        while stack:
            cell = stack[-1]
            if cell in reach:
                stack.pop()
            elif cell not in entered:
                entered.add(cell)
                stack.extend(child for child in fanout(cell)
                             if not SEQUENTIAL.match(cells[child][0]) and child not in entered)
            else:
                bits = 0
                for child in fanout(cell):
                    bits |= (1 << bit[child]) if child in bit else reach.get(child, 0)
                reach[cell] = bits
                stack.pop()

    # Unit with most reached sinks
    owner = {}
    for cell, bits in reach.items():
        if bits and ANONYMOUS.match(cell):
            counts = [(((bits >> low) & ((1 << (high - low)) - 1)).bit_count(), -order, key)
                      for order, (key, (low, high)) in enumerate(ranges.items()) if bits >> low]
            owner[cell] = max(counts)[2]
    return owner


# REPORT
def table(header, rows, left=1):
    text = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    lines = []
    for row in text:
        lines.append("  ".join(value.ljust(width) if column < left else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:] + [""]


def mw(watts, places=4):
    return f"{watts * 1e3 + 0.0:.{places}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--gates-open-in-reset", action="store_true",
                        help="the register-file gates open while their reset is high (releases up to 1.3)")
    args = parser.parse_args()

    figures = read_figures(args.run)
    macro_mw = tomllib.loads(require(args.limits).read_text()).get("power", {}).get("macro_mw") or {}
    instances = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    channels, periods, reset_ns = read_bench(args.run / "activity" / "run.log")
    libraries = {lib["cell"]: lib for lib in (read_liberty(args.run / "power" / f"macro{index}.lib") for index in (0, 1))}
    cells = read_netlist(args.netlist)
    workload_s = figures["workload_ns"] * 1e-9

    def transitions(name):
        if name not in activity:
            fail(f"no activity for {name}")
        return activity[name][0]

    # Net drivers and loads
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    source, tree = trace_clocks(cells, driver)
    owner = attribute(cells, loads, tree, instances)
    macros = sorted(name for name, row in instances.items() if row[0] in libraries)
    missing = sorted({instances[name][0] for name in macros} - macro_mw.keys())
    if missing:
        fail(f"{args.limits} gives no [power] macro_mw for {', '.join(missing)}")
    fixed_mw = sum(macro_mw[instances[name][0]] for name in macros)
    out = [f"Generated by scripts/power_breakdown.py from {args.run} and {args.netlist}.", ""]

    # FIGURES
    counts = collections.Counter(instances[name][0] for name in macros)
    rows = [(name, f"{figures[name]:.4f}") for name in FIGURES[:-1]]
    rows.append(("fixed register-file figure, " + " + ".join(f"{count} x {macro_mw[cell]} mW ({cell})"
                                                           for cell, count in sorted(counts.items())), f"{fixed_mw:.4f}"))
    rows.append(("controlled power, power_mw less the fixed figure", f"{figures['power_mw'] - fixed_mw:.4f}"))
    out += ["1. Figures", "", f"Power check of {args.run.name} over a workload of {figures['workload_ns']:.2f} ns.", ""]
    out += table(["figure", "mW"], rows)
    out += [f"Internal, switching and leakage power with the fixed figure add up to "
            f"{sum(figures[name] for name in FIGURES[1:4]) + fixed_mw:.4f} mW, and the clock, sequential, "
            f"combinational and macro groups to {sum(figures[name] for name in FIGURES[4:8]):.4f} mW.", ""]

    # UNITS
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0])
    anonymous = {True: [0, 0.0], False: [0, 0.0]}
    for name, (master, *power) in instances.items():
        key = row_of(name, master, tree)
        if ANONYMOUS.match(name) and name not in tree:
            key = owner.get(name, (80, -1, "synthesis cells not attributed"))
            anonymous[name in owner][0] += 1
            anonymous[name in owner][1] += power[3]
        row = units[key or (85, -1, "other cells")]
        row[:] = [*(total + value for total, value in zip(row, power)), row[4] + 1, row[5] + (name in owner)]
    rows = []
    for key in sorted(units):
        rows.append([key[2], *map(mw, units[key][:4]), *units[key][4:]])
        family = family_of(key)
        if family and not any(other > key and family_of(other) == family for other in units):
            total = [sum(column) for column in zip(*(row for other, row in units.items() if family_of(other) == family))]
            rows.append([f"{family}, total", *map(mw, total[:4]), *total[4:]])
    sums = [sum(row[index] for row in units.values()) for index in range(6)]
    rows.append([f"fixed register-file figure, {len(macros)} macros", "", "", "", f"{fixed_mw:.4f}", "", ""])
    rows.append(["sum", *map(mw, sums[:3]), f"{sums[3] * 1e3 + fixed_mw:.4f}", *sums[4:]])
    out += ["2. Power by unit", ""]
    out += table(["unit", "internal mW", "switching mW", "leakage mW", "total mW", "cells", "attributed"], rows)
    out += [f"A cell that synthesis named without hierarchy goes to the unit with most of the registers, gates and "
            f"macros that its output reaches through logic. {anonymous[True][0]} cells with {mw(anonymous[True][1])} mW "
            f"were attributed so, and {anonymous[False][0]} with {mw(anonymous[False][1])} mW reach none. Repeaters "
            f"traced back from clock pins form the clock tree. The total rows stay out of the sum.", ""]
    checks = [("internal", sums[0] * 1e3, figures["internal_power_mw"]),
              ("switching", sums[1] * 1e3, figures["switching_power_mw"]),
              ("leakage", sums[2] * 1e3, figures["leakage_power_mw"]),
              ("total", sums[3] * 1e3 + fixed_mw, figures["power_mw"])]
    out += table(["check", "sum mW", "report mW", "difference mW"],
                 [(check, f"{total:.4f}", f"{reported:.4f}", f"{round(total - reported, 4) + 0.0:+.4f}")
                  for check, total, reported in checks])
    for check, total, reported in checks:
        if abs(total - reported) > TOLERANCE_MW:
            fail(f"the {check} power of the units, {total:.4f} mW, differs from the report's {reported:.4f} mW")

    # REGISTER FILES
    if not macros:
        fail(f"instances.tsv holds no instance of {', '.join(sorted(libraries))}")
    toggles = collections.Counter()
    for pin, (count, _) in activity.items():
        instance, _, port = pin.rpartition(".")
        if instance in macros:
            toggles[instance, port.split("[")[0]] += count
    rows, summary, conditions = [], [], set()
    for name in macros:
        library = libraries[instances[name][0]]
        counted = liberty = 0.0
        for group in PIN_GROUPS:
            kind, tables = library["pins"].get(group, ("pin", []))
            energy = 0.0
            for when, value in tables:
                weight = 1.0
                if when:
                    match = re.fullmatch(r"(!?)(\w+)", re.sub(r"[\s()]", "", when))
                    if not match:
                        fail(f"{library['cell']}: the when condition {when!r} on {group} is not a single pin")
                    duty = activity.get(f"{name}.{match.group(2)}", (0.0, 0.0))[1]
                    weight = 1.0 - duty if match.group(1) else duty
                    conditions.add(f"{group} when {re.sub(r'[ ()]', '', when)}")
                energy += value * weight * library["energy_j"]
            power = energy * toggles[name, group]
            # The power check takes no internal power from tables given on a bus group.
            liberty += power
            counted += power if kind == "pin" else 0.0
            rows.append([name, group, kind, f"{toggles[name, group]:.4g}", f"{energy * 1e12:.4f}", mw(power, 5),
                         mw(power, 5) if kind == "pin" else "-"])
        internal = instances[name][1]
        difference = (counted - internal) / max(internal, 1e-15)
        if abs(difference) > MACRO_TOLERANCE:
            fail(f"the pin groups of {name} give {mw(counted)} mW of internal power against {mw(internal)} mW "
                 f"in instances.tsv, {difference:+.1%} apart")
        summary.append([name, mw(liberty), mw(counted), mw(internal), f"{round(difference, 4) + 0.0:+.2%}",
                        mw(library["leakage_w"]), mw(instances[name][3])])
    library = next(iter(libraries.values()))
    out += ["3. Register files", ""]
    out += table(["macro", "group", "kind", "transitions/s", "pJ a transition", "Liberty mW", "counted mW"], rows, left=3)
    out += table(["macro", "Liberty mW", "counted mW", "instances.tsv mW", "difference", "Liberty leakage mW",
                  "instances.tsv leakage mW"], summary)
    out += [f"The Liberty header names no energy unit, so energy is read in capacitive_load_unit "
            f"({library['units'][0]}) times voltage_unit ({library['units'][1]}) squared, "
            f"{library['energy_j'] * 1e12:g} pJ. Each transition takes the mean of the rise and fall tables. A table "
            f"under a when condition is weighted by its pin's duty, or one less it where negated "
            f"({', '.join(sorted(conditions)) or 'none'}). The power check takes no internal power from tables on a bus "
            f"group, so only pin groups are counted, and their sum must lie within {MACRO_TOLERANCE:.0%} of "
            f"instances.tsv.", ""]

    # ACCESSES
    events = {channel: values[0] + values[2] for channel, values in channels.items()}
    taken, dropped, folds = (sum(values[index] for values in channels.values()) for index in (0, 2, 4))
    hit_ready_low_ns = (1.0 - activity.get("hit_ready", (0, 0))[1]) * figures["workload_ns"]
    rows = []
    for name in macros:
        ring = re.match(r"u_ring_(\d+)\.", name)
        if ring and int(ring.group(1)) not in channels:
            fail(f"run.log has no line for channel {ring.group(1)}")
        count = events[int(ring.group(1))] if ring else taken + dropped
        for pin, access in (("rclk", "reads"), ("wclk", "writes")):
            clock = root_of(name, pin, source)
            edges = round(transitions(f"{name}.{pin}") / 2 * workload_s)
            in_reset = round(reset_ns / periods[clock]) if args.gates_open_in_reset else 0
            if ring and access == "reads":
                need = (RING_WORDS * channels[int(ring.group(1))][0], RING_WORDS * count)
            elif ring:
                need = (round(activity[name + ".wen_in"][1] * transitions(clock) / 2 * workload_s),) * 2
            elif name.startswith("u_reference.") and access == "reads":
                need = (REFERENCE_WORDS * taken, REFERENCE_WORDS * (taken + dropped))
            elif name.startswith("u_reference."):
                need = (REFERENCE_WORDS * folds,) * 2
            else:
                need = (0, 0 if hit_ready_low_ns < periods[clock] else taken)
            rows.append([name, access, clock, edges, in_reset, edges - in_reset, count, f"{(edges - in_reset) / count:.2f}",
                         " to ".join(dict.fromkeys(map(str, need))),
                         " to ".join(dict.fromkeys(f"{value / count:.2f}" for value in need))])
    out += ["4. Accesses per event", ""]
    out += table(["channel", "hits", "taken", "dropped", "overflows", "folds", "events"],
                 [(channel, values[1], values[0], values[2], values[3], values[4], events[channel])
                  for channel, values in sorted(channels.items())])
    out += table(["macro", "access", "clock", "rising edges", "in reset", "outside reset", "events", "per event",
                  "need", "need per event"], rows, left=3)
    bypass = ("so no record waited and every one bypassed the FIFO" if hit_ready_low_ns < periods["clk_core"]
              else f"so up to {taken} records may have passed through the FIFO")
    gates = (f"The wrappers' gates open while their reset is high, so the reset window of {reset_ns:.1f} ns at the "
             f"end adds about one edge a clock period." if args.gates_open_in_reset else
             f"The wrappers' gates stay shut while their reset is high, so the reset window of {reset_ns:.1f} ns at "
             f"the end adds no edge.")
    out += [f"Rising edges are half the clock pin's transitions times the workload. {gates} An event is a hit taken or dropped. A ring is written once per ADC word while its channel "
            f"records, the duty of wen_in times the clk_adc edges. A fetched window reads the {RING_WORDS} words that "
            f"13 samples at an offset of 0 to 3 span, for each hit taken and for each drop that was fetched. The "
            f"reference is read in {REFERENCE_WORDS} words per granted event and written back in {REFERENCE_WORDS} "
            f"per fold ({folds} folds). Its other accesses are AHB reads and the bench's point writes. The hit FIFO is "
            f"written and read once per record that does not bypass it. The hit_ready input was low for "
            f"{hit_ready_low_ns:.2f} ns, {bypass}.", ""]

    # CLOCK GATING
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master) and unit_of(name)]
    power_of = {name: instances[name][4] if name in instances else 0.0 for name in flops}
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    behind = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for (name, pin), (kind, where) in source.items():
        if name in power_of:
            row = per_unit[unit_of(name)]
            row[0] += 1
            row[1] += kind == "gate"
            row[2] += power_of[name]
        if kind == "gate":
            column = 0 if name in power_of else 1 if cells[name][0].startswith("ICG") else 2
            behind[where][column] += 1
            behind[where][3] += power_of.get(name, 0.0)
    rows = []
    for gate in (name for name, (master, _) in cells.items() if master.startswith("ICG")):
        share = transitions(f"{gate}.GCLK") / max(transitions(f"{gate}.CLK"), 1e-9)
        rows.append([gate, (unit_of(gate) or (0, 0, "-"))[2], root_of(gate, "CLK", source), *behind[gate][:3],
                     f"{share:.3f}", behind[gate][3]])
    rows.sort(key=lambda row: (-row[-1], row[0]))
    out += ["5. Clock gating", ""]
    out += table(["unit", "flops", "gated", "share", "flop mW"],
                 [(key[2], row[0], row[1], f"{row[1] / row[0]:.1%}", mw(row[2])) for key, row in sorted(per_unit.items())])
    out += table(["gate", "unit", "clock", "flops", "gates", "macro pins", "open share", "flop mW"],
                 [row[:-1] + [mw(row[-1])] for row in rows], left=3)
    out += ["A flop is gated when its clock pin leads back through repeaters to a gate, and it counts to the nearest "
            "gate only. The open share is GCLK transitions over CLK transitions.", ""]

    # IDLE REGISTERS
    idle = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in flops:
        clock = root_of(name, "CLK", source)
        clocked = transitions(f"{name}.CLK")
        if not clock or clocked <= 0.5 * transitions(clock):
            continue
        output = next((f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        if output is None:
            fail(f"no activity on the output of {name}")
        row = idle[group_name(name)]
        row[:] = [row[0] + 1, row[1] + clocked / 2, row[2] + activity[output][0], row[3] + power_of[name],
                  row[4] + clocked / transitions(clock)]
    listed = sorted(((row[3], group, row) for group, row in idle.items() if row[2] / row[1] < IDLE_SHARE), reverse=True)
    out += ["6. Idle registers", ""]
    out += table(["group", "flops", "clock share", "Q changes per edge", "flop mW"],
                 [(group, row[0], f"{row[4] / row[0]:.3f}", f"{row[2] / row[1]:.3f}", mw(row[3])) for _, group, row in listed])
    out += [f"{sum(row[0] for row in idle.values())} flops in {len(idle)} groups see more than half the edges of their "
            f"clock. A group is listed when Q changes at under {IDLE_SHARE:.0%} of its rising edges, Q transitions over "
            f"half the clock pin's transitions. The {len(listed)} listed groups hold "
            f"{sum(row[0] for _, _, row in listed)} flops and {mw(sum(power for power, _, _ in listed))} mW.", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
