import argparse
import collections
import gzip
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
CLASS_ROWS = 20

# A window is 13 samples from an offset of 0 to 3 in 4-sample words, and a
# reference is 32 points of 32 bits in 64-bit words.
RING_WORDS = (3 + 13 + 3) // 4
REFERENCE_WORDS = 32 * 32 // 64

# The correlation reads the 12-bit tops of the 32 reference points, the
# update whole points. The lanes form 9 lags of 32 products.
TOP_WORDS = 32 * 12 // 64
LOW_WORDS = REFERENCE_WORDS - TOP_WORDS
LAGS, POINTS = 9, 32
COUNT_SLACK = 2
LANE_REGISTERS = [("op_ref", 12), ("ring", 12), ("m_low", 19), ("m_high", 18)]
SHIFT_REGISTERS = [("op_ref", 12), ("op_sample", 12), ("m_low", 19), ("m_high", 18)]
LAYOUT = re.compile(r"(rebuffer|fanout|input|output|load_slew|hold)\d+$")
REPAIRS = [(re.compile(pattern), cause) for pattern, cause in [
    (r"input\d", "input port buffer"),
    (r"output\d", "output port buffer"),
    (r"fanout\d", "fanout, design repair after placement"),
    (r"load_slew\d", "slew or capacitance, design repair after placement"),
    (r"rebuffer\d", "timing"),
]]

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
# Registers and gates of the reference logic by purpose, for the split store.
# The tops store is loaded by the prefetch and by a fold's results alike.
REFERENCE_PARTS = [(re.compile(r"u_engine\.u_reference\.(" + "|".join(names.split()) + r")\b"), label, fold)
                   for names, label, fold in [
    ("g_low", "low buffer", True),
    ("g_update s0_valid s0_pair s0_point s0_top s0_low s0_gain s0_shift ctl_valid ctl_pair u_wb_gate",
     "update pipeline", True),
    ("update_point u_copy_gate held hold_slot_q", "update points and hold", True),
    ("wb_active wb_slot wb_channel wb_gain wb_offset wb_shift low_issued low_landed pair_issued pair_landed "
     "write_index write_started tops_written select_top select_low u_step_gate u_factor_gate update_done "
     "update_done_channel rd_low rd_low_word", "write-back sequence", True),
    ("g_store", "tops store", False),
    ("words fetch_pending fetch_ch pf_slot pf_word rd_fetch rd_slot rd_word", "prefetch", False),
    ("ahb_served ahb_wait ahb_active ahb_part g_rdata rd_ahb rd_part rd_last ref_done", "AHB point access", False),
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
    if not path.parent.is_dir():
        fail(f"missing folder {path.parent}, which should hold {path.name}")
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


def read_bench_figure(path, name, default=None):
    match = re.search(rf"^FIGURE {name} (\S+)", require(path).read_text(), re.M)
    if match:
        return float(match.group(1))
    if default is None:
        fail(f"{path} lacks the FIGURE {name} line of the bench")
    return default


def read_cell_areas(script):
    # The power script names the Liberty files of the run in its ::so::libs list.
    match = re.search(r"set ::so::libs \[list (.*)\]", require(script).read_text())
    if not match:
        fail(f"{script} names no Liberty files")
    areas = {}
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = require(Path(name))
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()).read()
        for cell, body in re.findall(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', text, re.S):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if area:
                areas.setdefault(cell, float(area.group(1)))
    return areas or fail(f"the Liberty files of {script} give no cell area")


def read_layout_logs(directory):
    logs = {stage: require(directory / f"{stage}.log").read_text() for stage in ("4_place", "5_cts", "6_route", "6_eco")}
    figures = {}
    for key, stage, pattern in [
            ("input", "4_place", r"Inserted (\d+) \S+ input buffers"),
            ("output", "4_place", r"Inserted (\d+) \S+ output buffers"),
            ("design", "4_place", r"Inserted (\d+) buffers in \d+ nets"),
            ("slew", "4_place", r"Found (\d+) slew violations"),
            ("capacitance", "4_place", r"Found (\d+) capacitance violations"),
            ("fanout", "4_place", r"Found (\d+) fanout violations"),
            ("wire length", "4_place", r"Found (\d+) long wires")]:
        found = re.findall(pattern, logs[stage])
        if not found and key in ("input", "output", "design"):
            fail(f"{directory / stage}.log lacks the line {pattern!r} of the design repair")
        figures[key] = sum(map(int, found))
    spread = re.findall(r"Total timing-driven delta area: ([\d.]+)", logs["4_place"])
    figures["placement area"] = float(spread[-1]) if spread else None
    for stage in ("5_cts", "6_route", "6_eco"):
        figures["timing " + stage] = sum(map(int, re.findall(r"Inserted (\d+) buffers\.", logs[stage])))
        figures["design " + stage] = sum(map(int, re.findall(r"Inserted (\d+) buffers in \d+ nets", logs[stage])))
    return figures


def read_def_names(path, pattern):
    names = set()
    with require(path).open() as text:
        for line in text:
            if line.startswith("END COMPONENTS"):
                return names
            match = re.match(r"\s*- (\S+) ", line)
            if match and pattern.match(match.group(1)):
                names.add(match.group(1))
    fail(f"{path} ends before the end of its COMPONENTS section")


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
def reference_part(name):
    for order, (pattern, label, _) in enumerate(REFERENCE_PARTS):
        if pattern.match(name):
            return order, -1, label
    return None


def attribute(cells, loads, tree, instances, key_of=unit_of):
    sinks = sorted((key_of(name), name) for name, (master, _) in cells.items()
                   if SEQUENTIAL.match(master) and key_of(name))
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
    parser.add_argument("--logs", type=Path, required=True, help="the layout stages' logs (4_place.log and on)")
    parser.add_argument("--placed", type=Path, required=True, help="the DEF written after placement (4_place.def)")
    parser.add_argument("--source", help="the run and netlist as named on the first line")
    parser.add_argument("--mac-lanes", type=int,
                        help="the lane count of a run that prints no FIGURE mac_lanes (the bench's workload run alone does)")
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

    # Release of the netlist
    registers = {re.sub(r"\$.*$", "", name) for name, (master, _) in cells.items() if FLOP.match(master)}
    split = "u_engine.u_reference.rd_low" in registers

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
    origin = args.source or f"{args.run} and {args.netlist}"
    out = [f"Generated by scripts/power_breakdown.py from {origin}.", ""]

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
    unit_key = {}
    for name, (master, *power) in instances.items():
        key = row_of(name, master, tree)
        if ANONYMOUS.match(name) and name not in tree:
            key = owner.get(name, (80, -1, "synthesis cells not attributed"))
            anonymous[name in owner][0] += 1
            anonymous[name in owner][1] += power[3]
        row = units[key or (85, -1, "other cells")]
        unit_key[name] = key or (85, -1, "other cells")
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
    pin_power = {}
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
            pin_power[name, group] = power if kind == "pin" else 0.0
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
            elif name.startswith("u_reference.") and access == "reads" and split:
                need = (TOP_WORDS * taken + LOW_WORDS * folds, TOP_WORDS * (taken + dropped) + LOW_WORDS * folds)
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
    reference_need = (f"reference is read in {TOP_WORDS} top words per granted event and {LOW_WORDS} low words per "
                      f"fold, and written back in {REFERENCE_WORDS} words per fold ({folds} folds)" if split else
                      f"reference is read in {REFERENCE_WORDS} words per granted event and written back in "
                      f"{REFERENCE_WORDS} per fold ({folds} folds)")
    out += [f"Rising edges are half the clock pin's transitions times the workload. {gates} An event is a hit taken or dropped. A ring is written once per ADC word while its channel "
            f"records, the duty of wen_in times the clk_adc edges. A fetched window reads the {RING_WORDS} words that "
            f"13 samples at an offset of 0 to 3 span, for each hit taken and for each drop that was fetched. The "
            f"{reference_need}. Its other accesses are AHB reads and the bench's point writes. The hit FIFO is "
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

    # FLOP OUTPUTS
    cycles = transitions("clk_core") / 2 * workload_s
    outputs, register_flop = {}, {}
    for name, (master, _) in cells.items():
        pin = next((pin for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        if FLOP.match(master) and pin:
            count, duty = activity[f"{name}.{pin}"]
            outputs[name] = (count * workload_s, 1.0 - duty if pin == "QN" else duty)
            register_flop[re.sub(r"\$.*$", "", name)] = name

    def register(name):
        if name not in register_flop:
            fail(f"no flop output activity for the register {name}")
        return register_flop[name]

    def high_cycles(name):
        return outputs[register(name)][1] * cycles

    def units_row(label):
        return [sum(column) for column in zip(*(row for key, row in units.items() if key[2] == label))] or [0.0] * 6

    def units_total(label):
        return units_row(label)[3] * 1e3

    # REFERENCE READS
    reference = "u_reference.u_mem"
    if reference not in macros:
        fail(f"instances.tsv holds no {reference}")
    in_reset = round(reset_ns / periods["clk_core"]) if args.gates_open_in_reset else 0
    reads = round(transitions(f"{reference}.rclk") / 2 * workload_s) - in_reset
    writes = round(transitions(f"{reference}.wclk") / 2 * workload_s) - in_reset
    prefetch = round(high_cycles("u_engine.u_reference.rd_fetch"))
    ahb_reads = round(high_cycles("u_engine.u_reference.rd_ahb"))
    write_back_cycles = round(high_cycles("u_engine.u_reference.wb_active"))
    read_w = pin_power[reference, "rclk"] + pin_power[reference, "ren_in"]
    read_j = read_w * workload_s / max(reads, 1)
    store = [name for name in instances if name.startswith("u_engine.u_reference.g_store[")]
    store_w = sum(instances[name][4] for name in store)
    out += ["7. Reference reads by purpose", ""]
    if split:
        low_reads = round(high_cycles("u_engine.u_reference.rd_low"))
        accesses = round(high_cycles("u_engine.u_reference.ref_done"))
        write_back = round(outputs[register("u_engine.u_reference.write_index[0]")][0])
        ahb_writes = writes - write_back
        for what, counted, expected in [
                ("prefetch, low and AHB reads", prefetch + low_reads + ahb_reads, reads),
                (f"prefetch reads, {TOP_WORDS} for each of the {taken} events taken,", prefetch, TOP_WORDS * taken),
                (f"low word reads, {LOW_WORDS} for each of the {folds} folds,", low_reads, LOW_WORDS * folds),
                (f"write-back writes, {REFERENCE_WORDS} for each of the {folds} folds,", write_back,
                 REFERENCE_WORDS * folds)]:
            if abs(counted - expected) > COUNT_SLACK:
                fail(f"the {what} come to {counted} by the activity of the reference registers against {expected}")
        words = ahb_reads + ahb_writes
        if not 2 * accesses - COUNT_SLACK <= words <= 3 * accesses + COUNT_SLACK:
            fail(f"the AHB read and write words come to {words} for {accesses} point accesses, outside 2 to 3 words "
                 f"an access")
        low = [name for name in instances if name.startswith("u_engine.u_reference.g_low[")]
        low_w = sum(instances[name][4] for name in low)
        now = prefetch + low_reads + ahb_reads
        needed = TOP_WORDS * taken + LOW_WORDS * folds + ahb_reads
        out += table(["purpose", "macro reads", "per event taken", "words needed", "needed per event taken"], [
            ("correlation prefetch", prefetch, f"{prefetch / taken:.2f}", TOP_WORDS * taken, f"{TOP_WORDS:.2f}"),
            ("update write-back, low words", low_reads, f"{low_reads / taken:.2f}", LOW_WORDS * folds,
             f"{LOW_WORDS * folds / taken:.2f}"),
            ("AHB read words", ahb_reads, f"{ahb_reads / taken:.2f}", ahb_reads, f"{ahb_reads / taken:.2f}"),
            ("sum", now, f"{now / taken:.2f}", needed, f"{needed / taken:.2f}"),
            ("rclk rising edges", reads, f"{reads / taken:.2f}", "", "")])
        out += table(["purpose", "macro writes", "per event taken"], [
            ("update write-back", write_back, f"{write_back / taken:.2f}"),
            ("AHB write words", ahb_writes, f"{ahb_writes / taken:.2f}"),
            ("wclk rising edges", writes, f"{writes / taken:.2f}")])
        out += table(["events taken", "folds", "fold share", "write-back cycles", "AHB point accesses"],
                     [(taken, folds, f"{folds / taken:.1%}", write_back_cycles, accesses)], left=0)
        out += table(["item", "now", "needed", "above need", "mW now", "mW above need"], [
            ("reference macro reads", now, needed, now - needed, mw(read_w), mw(read_j * (now - needed) / workload_s)),
            (f"store words loaded ({len(store)} cells)", prefetch, TOP_WORDS * taken, prefetch - TOP_WORDS * taken,
             mw(store_w), mw(store_w * (prefetch - TOP_WORDS * taken) / max(prefetch, 1))),
            (f"low buffer words loaded ({len(low)} cells)", low_reads, LOW_WORDS * folds,
             low_reads - LOW_WORDS * folds, mw(low_w),
             mw(low_w * (low_reads - LOW_WORDS * folds) / max(low_reads, 1)))])
        out += [f"The activity table counts no reads by purpose, so they are taken from the registers that follow "
                f"each read. rd_fetch is high for one clock after each prefetch read, rd_low after each low word read "
                f"of the write-back and rd_ahb after each AHB read word, so their duty times the {cycles:.0f} "
                f"clk_core edges of the workload counts the reads. A point access reads or writes 2 or 3 words, "
                f"since a point's top and low part can each straddle two words. ref_done is high once per access, "
                f"read or write, and the words of the {accesses} accesses must come to 2 to 3 each. The write-back "
                f"writes are the transitions of write_index[0], which steps once per write, and the AHB write words "
                f"are the wclk edges less them. The folds are the bench's FOLDS, and wb_active was high for "
                f"{write_back_cycles} clocks. The reads by purpose must match the rclk edges, the prefetch reads "
                f"{TOP_WORDS} per event taken, the low word reads {LOW_WORDS} per fold and the write-back writes "
                f"{REFERENCE_WORDS} per fold, each within {COUNT_SLACK}.", "",
                f"A read costs {read_j * 1e12:.3f} pJ, the power of the rclk and ren_in pin groups of section 3 over "
                f"the rclk edges. The tops of the 32 points fill words 0 to {TOP_WORDS - 1} of a channel and the "
                f"20-bit low parts words {TOP_WORDS} to {REFERENCE_WORDS - 1}, so the prefetch reads only the tops "
                f"and only a fold reads the low words. The reads above the need are those that the counts give "
                f"beyond these, and they should be near zero. The store and low buffer rows take their registers "
                f"and gates as loaded in proportion to the words.", ""]

        # Reference power by purpose
        logic_units = ("reference logic and update", "clock gates, reference logic and update")
        starts = [name for name in instances if ANONYMOUS.match(name) and unit_key[name][2] in logic_units]
        part_owner = attribute(cells, loads, tree, starts, key_of=reference_part)
        parts = collections.defaultdict(float)
        for name in (name for name in instances if unit_key[name][2] in logic_units):
            key = reference_part(name) or part_owner.get(name) or (len(REFERENCE_PARTS), -1, "other reference logic")
            parts[key] += instances[name][4]
        write_w = pin_power[reference, "wclk"] + pin_power[reference, "wen_in"]
        write_j = write_w * workload_s / max(writes, 1)
        port_w = units_row("reference RAM")[3] - instances[reference][4]
        rows = [("macro reads, correlation prefetch", "", read_j * prefetch / workload_s),
                ("macro reads, low words of the write-back", "fold", read_j * low_reads / workload_s),
                ("macro reads, AHB", "", read_j * ahb_reads / workload_s),
                ("macro writes, write-back", "fold", write_j * write_back / workload_s),
                ("macro writes, AHB", "", write_j * ahb_writes / workload_s),
                ("macro leakage", "", instances[reference][3]),
                ("macro read data nets", "", instances[reference][2]),
                ("RAM port multiplexers and wrapper", "", port_w)]
        for key, power in sorted(parts.items()):
            fold = key[0] < len(REFERENCE_PARTS) and REFERENCE_PARTS[key[0]][2]
            rows.append((f"logic, {key[2]}", "fold" if fold else "", power))
        total_w = sum(row[2] for row in rows)
        fold_w = sum(row[2] for row in rows if row[1])
        units_w = sum(units_row(label)[3] for label in ("reference RAM", *logic_units))
        if abs(total_w - units_w) * 1e3 > TOLERANCE_MW:
            fail(f"the reference by purpose comes to {mw(total_w)} mW against {mw(units_w)} mW of its units")
        out += table(["reference power", "purpose", "mW", "share"],
                     [(label, purpose, mw(power), f"{power / total_w:.1%}") for label, purpose, power in rows]
                     + [("reference, total", "", mw(total_w), "100.0%"), ("fold", "", mw(fold_w), f"{fold_w / total_w:.1%}")],
                     left=2)
        out += [f"The reference is its RAM unit with the reference logic and update and its clock gates. A write costs "
                f"{write_j * 1e12:.3f} pJ, the power of the wclk and wen_in pin groups over the wclk edges, and the "
                f"macro's reads and writes are counted by purpose as above. The read data nets are the switching "
                f"that instances.tsv gives the macro, and the port multiplexers are the cells of the reference RAM "
                f"unit outside the macro. A cell that synthesis named without hierarchy goes to the part "
                f"with most of the reference registers and gates that its output reaches, as in section 2. The fold "
                f"rows are the ones that only an event that folds uses. The tops store is loaded by the prefetch and by "
                f"a fold's new tops, and it is left out of them.", ""]
    else:
        ahb_writes = round(high_cycles("u_engine.u_reference.ref_done")) - ahb_reads
        write_back = writes - ahb_writes
        for what, counted, expected in [
                ("prefetch and AHB reads", prefetch + ahb_reads, reads),
                (f"prefetch reads, {REFERENCE_WORDS} for each of the {taken} events taken,", prefetch, REFERENCE_WORDS * taken),
                (f"write-back writes, {REFERENCE_WORDS} for each of the {folds} folds,", write_back, REFERENCE_WORDS * folds)]:
            if abs(counted - expected) > COUNT_SLACK:
                fail(f"the {what} come to {counted} by the activity of the reference registers against {expected}")
        needed = TOP_WORDS * taken + (REFERENCE_WORDS - TOP_WORDS) * folds + ahb_reads
        loaded = REFERENCE_WORDS * taken
        store_needed = TOP_WORDS * taken + (REFERENCE_WORDS - TOP_WORDS) * folds
        out += table(["purpose", "macro reads", "per event taken", "words needed", "needed per event taken"], [
            ("correlation prefetch", prefetch, f"{prefetch / taken:.2f}", TOP_WORDS * taken, f"{TOP_WORDS:.2f}"),
            ("update write-back", 0, "0.00", REFERENCE_WORDS * folds, f"{REFERENCE_WORDS * folds / taken:.2f}"),
            ("AHB reads", ahb_reads, f"{ahb_reads / taken:.2f}", ahb_reads, f"{ahb_reads / taken:.2f}"),
            ("sum", prefetch + ahb_reads, f"{(prefetch + ahb_reads) / taken:.2f}", needed, f"{needed / taken:.2f}"),
            ("rclk rising edges", reads, f"{reads / taken:.2f}", "", "")])
        out += table(["purpose", "macro writes", "per event taken"], [
            ("update write-back", write_back, f"{write_back / taken:.2f}"),
            ("AHB writes", ahb_writes, f"{ahb_writes / taken:.2f}"),
            ("wclk rising edges", writes, f"{writes / taken:.2f}")])
        out += table(["events taken", "folds", "fold share", "write-back cycles"],
                     [(taken, folds, f"{folds / taken:.1%}", write_back_cycles)], left=0)
        out += table(["item", "now", "needed", "saved", "mW now", "mW saved"], [
            ("reference macro reads", prefetch + ahb_reads, needed, prefetch + ahb_reads - needed,
             mw(read_w), mw(read_j * (prefetch + ahb_reads - needed) / workload_s)),
            (f"store words loaded ({len(store)} cells)", loaded, store_needed, loaded - store_needed,
             mw(store_w), mw(store_w * (loaded - store_needed) / loaded))])
        out += [f"The activity table counts no reads by purpose, so they are taken from the registers that follow each read. "
                f"rd_fetch is high for one clock after each prefetch read and rd_ahb after each AHB read, so their duty "
                f"times the {cycles:.0f} clk_core edges of the workload counts the reads. ref_done follows both AHB reads "
                f"and writes, and the AHB writes are its count less the reads. The write-back takes its operands from the "
                f"store registers, not from the macro, so it adds no read and writes {REFERENCE_WORDS} words per fold. "
                f"The folds are the bench's FOLDS, and wb_active was high for {write_back_cycles} clocks. The reads by "
                f"purpose must match the rclk edges, the prefetch reads {REFERENCE_WORDS} per event taken and the "
                f"write-back writes {REFERENCE_WORDS} per fold, each within {COUNT_SLACK}.", "",
                f"A read costs {read_j * 1e12:.3f} pJ, the power of the rclk and ren_in pin groups of section 3 over the "
                f"rclk edges. The correlation reads only the 12-bit tops of the 32 points, {32 * 12} bits or "
                f"{TOP_WORDS} words, and only an event that folds needs the whole points. The saving assumes that the "
                f"tops are stored in {TOP_WORDS} words of their own and the 20-bit remainders in the other "
                f"{REFERENCE_WORDS - TOP_WORDS}, which are read after the fit for an event that folds. It leaves out the "
                f"address and data pins, which the power check does not count. The store rows take the store registers and "
                f"their gates as loaded in proportion to the words.", ""]

    # MAC LANES
    lanes = int(read_bench_figure(args.run / "activity" / "run.log", "mac_lanes", args.mac_lanes))
    products = LAGS * POINTS
    shift = "u_engine.u_correlator.op_sample[0][0]" in registers
    if not shift and "u_engine.u_correlator.ring[0][0]" not in registers:
        fail(f"{args.netlist} holds neither the point ring nor the op_sample registers of the MAC lanes")
    groups_of = -(-POINTS // lanes)
    slots = LAGS * groups_of if shift else -(-products // lanes)
    issued = round(high_cycles("u_engine.u_correlator.x_valid"))
    if abs(issued - slots * taken) > COUNT_SLACK:
        fail(f"x_valid was high for {issued} clocks against {slots} slots for each of the {taken} events taken")
    lane_rates, groups = [], collections.OrderedDict()
    for lane in range(lanes):
        rates = []
        for name, width in SHIFT_REGISTERS if shift else LANE_REGISTERS:
            flops = [register(f"u_engine.u_correlator.{name}[{lane}][{bit}]") for bit in range(width)]
            toggles = sum(outputs[flop][0] for flop in flops)
            rates.append(toggles / issued / width)
            row = groups.setdefault(name if name != "ring" else f"ring[0..{lanes - 1}]", [0, 0.0, 0.0])
            row[:] = [row[0] + width, row[1] + toggles, row[2] + sum(instances[flop][4] for flop in flops)]
        lane_rates.append([lane, *rates])
    if shift:
        rest = [register(f"u_engine.u_correlator.g_lag[{lag}].sum[{bit}]") for lag in range(LAGS) for bit in range(28)]
        groups[f"lag sums 0..{LAGS - 1}"] = [len(rest), sum(outputs[flop][0] for flop in rest),
                                             sum(instances[flop][4] for flop in rest)]
    else:
        rest = [register(f"u_engine.u_correlator.ring[{point}][{bit}]") for point in range(lanes, 31) for bit in range(12)]
        groups[f"ring[{lanes}..30]"] = [len(rest), sum(outputs[flop][0] for flop in rest),
                                        sum(instances[flop][4] for flop in rest)]
    means = [sum(row[column] for row in lane_rates) / lanes for column in range(1, 5)]
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, *power) in instances.items():
        if unit_key.get(name, (0, 0, ""))[2] == "MAC lanes":
            part = "registers" if SEQUENTIAL.match(master) else "logic"
            edges = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in OUTPUT_PINS) * workload_s
            row = parts[part]
            row[:] = [row[0] + 1, row[1] + power[0], row[2] + power[1], row[3] + power[3], row[4] + edges]
    lane_total = [sum(column) for column in zip(*parts.values())]

    # Products over the slots
    order = []
    for slot in range(slots):
        if shift:
            group, lag = divmod(slot, LAGS)
            first, last = lanes * group, min(lanes * group + lanes, POINTS) - 1
            order.append([slot, lag, f"{first}-{last}", f"{first + lag}-{last + lag}"])
            continue
        spans = collections.OrderedDict()
        for product in range(slot * lanes, min(slot * lanes + lanes, products)):
            spans.setdefault(product // POINTS, []).append(product % POINTS)
        order.append([slot, ", ".join(map(str, spans)),
                      "; ".join(f"{ks[0]}-{ks[-1]}" for ks in spans.values()),
                      "; ".join(f"{ks[0] + lag}-{ks[-1] + lag}" for lag, ks in spans.items())])
    out += ["8. MAC lanes", ""]
    out += table(["lane", "op_ref", "op_sample" if shift else "ring[lane]", "m_low", "m_high"],
                 [[row[0], *(f"{rate:.3f}" for rate in row[1:])] for row in lane_rates]
                 + [["mean", *(f"{rate:.3f}" for rate in means)]], left=0)
    out += table(["registers", "bits", "toggles per slot", "per bit per slot", "flop mW"],
                 [(name, row[0], f"{row[1] / issued:.2f}", f"{row[1] / issued / row[0]:.3f}", mw(row[2]))
                  for name, row in groups.items()])
    out += table(["part", "cells", "internal mW", "switching mW", "total mW", "output toggles per slot",
                  "per cell per slot"],
                 [(part, row[0], mw(row[1]), mw(row[2]), mw(row[3]), f"{row[4] / issued:.1f}",
                   f"{row[4] / issued / max(row[0], 1):.3f}") for part, row in sorted(parts.items())]
                 + [("sum", lane_total[0], mw(lane_total[1]), mw(lane_total[2]), mw(lane_total[3]),
                     f"{lane_total[4] / issued:.1f}", "")])
    if abs(lane_total[3] * 1e3 - units_total("MAC lanes")) > TOLERANCE_MW:
        fail(f"the registers and logic of the MAC lanes hold {mw(lane_total[3])} mW against "
             f"{units_total('MAC lanes'):.4f} mW in section 2")
    out += table(["slot", "lag", "reference points", "window points"], order, left=0)
    operands = groups["op_ref"][1] + groups["op_sample" if shift else f"ring[0..{lanes - 1}]"][1]
    results = groups["m_low"][1] + groups["m_high"][1]
    logic = parts["logic"]
    if shift:
        operation = (f"Lane j multiplies op_ref[j] by op_sample[j] into m_low[j] and m_high[j]. Slot s = {LAGS}g + L "
                     f"forms lag L of reference group g, and lane j takes reference point k = {lanes}g + j, which "
                     f"op_ref holds for the {LAGS} slots of the group, and window point k + L, which op_sample "
                     f"shifts in by one lane a slot. The lag sums are registers of their own, each clocked only in "
                     f"the slots of its lag.")
    else:
        operation = (f"Lane j multiplies op_ref[j] by ring[j] into m_low[j] and m_high[j]. In slot s lane j forms "
                     f"product i = {lanes}s + j of lag L = i / {POINTS} and reference point k = i % {POINTS}, which "
                     f"takes window point k + L.")
    out += [f"The {lanes} lanes issued {issued} slots, {slots} for each of the {taken} events taken, as counted "
            f"by the duty of x_valid. Rates are output transitions of the registers over the workload, per slot "
            f"issued and per bit. {operation}", "",
            f"The operand registers made {operands / issued:.1f} output toggles a slot and the product registers "
            f"{results / issued:.1f}, {results / max(operands, 1):.2f} product toggles for each operand toggle. "
            f"The lanes' logic between them holds {logic[0]} cells with {mw(logic[1])} mW internal and "
            f"{mw(logic[2])} mW switching power, and made {logic[4] / issued:.1f} output toggles a slot. The "
            f"sign-off activity comes from a zero-delay simulation of the netlist, in which a net changes at most "
            f"once for each change of its inputs' registers, so it holds no glitches and the share of switching "
            f"power that glitches carry in the lanes cannot be measured from this run. Glitches would add "
            f"to the {mw(logic[1] + logic[2])} mW of the lanes' logic, of which this run gives the glitch-free "
            f"part only, and a timed simulation of the lanes with the layout's delays is needed for the share. "
            f"Most of the registers' internal power is that of their clock pins.", ""]

    # UNGATED CLOCK TREE
    register_file_gates = {where for (name, pin), (kind, where) in source.items() if kind == "gate" and name in macros}
    chains, under, tied = {}, collections.Counter(), 0
    for (name, pin), (kind, where) in source.items():
        tied += kind == "other"
        if kind != "port":
            continue
        if kind == "port" and where not in periods:
            fail(f"the clock pin {name}/{pin} leads back to {where}, which is no clock of the workload")
        chain, net = [], cells[name][1][pin][0]
        while driver.get(net) in tree:
            chain.append(driver[net])
            net = cells[driver[net]][1]["A"][0]
        chains[name, pin] = (where, chain)
        under.update(chain)
    missing = sorted(cell for cell in under if cell not in instances)
    if missing:
        fail(f"instances.tsv gives no power for the clock tree cells {', '.join(missing[:5])}")
    sinks = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
    per_clock = collections.defaultdict(lambda: [set(), 0, 0.0])
    for (name, pin), (clock, chain) in sorted(chains.items()):
        master = cells[name][0]
        column = (1 if name in register_file_gates else 0) if master.startswith("ICG") else \
            3 if name in macros else 2 if FLOP.match(master) else 4
        key = unit_of(name)
        label = (family_of(key) or key[2]) if key else "other"
        share = sum(instances[cell][4] / under[cell] for cell in chain)
        row = sinks[clock, label]
        row[column if column < 4 else 2] += 1
        row[4] += share
        per_clock[clock][0].update(chain)
        per_clock[clock][1] += 1
        per_clock[clock][2] += share
    tree_w = sum(row[2] for row in per_clock.values())
    reported = units_total("clock tree, ungated")
    if abs(tree_w * 1e3 - reported) > TOLERANCE_MW:
        fail(f"the shares of the ungated tree come to {tree_w * 1e3:.4f} mW against {reported:.4f} mW in section 2")
    rows = []
    for clock in sorted(per_clock, key=lambda clock: -per_clock[clock][2]):
        listed = sorted(((label, row) for (other, label), row in sinks.items() if other == clock), key=lambda item: -item[1][4])
        rows += [[clock, label, *row[:4], mw(row[4]), f"{row[4] / tree_w:.1%}"] for label, row in listed]
        total = [sum(row[index] for _, row in listed) for index in range(5)]
        rows.append([clock, "total", *total[:4], mw(total[4]), f"{total[4] / tree_w:.1%}"])
    out += ["9. Ungated clock trees", ""]
    out += table(["clock", "unit", "gates", "register-file gates", "flops", "register-file pins", "tree mW", "share"],
                 rows, left=2)
    out += table(["clock", "tree cells", "sinks", "tree mW"],
                 [(clock, len(row[0]), row[1], mw(row[2])) for clock, row in sorted(per_clock.items())])
    out += [f"A sink of the ungated tree is a clock pin that leads back through repeaters to a clock port, with no gate "
            f"between. Each repeater's power (internal, switching of its output net and leakage) is shared equally "
            f"among the sinks beneath it, and the shares add up to the clock tree, ungated row of section 2 within "
            f"{TOLERANCE_MW} mW. Register-file gates are the wrappers' gates whose output clocks a macro. The macros' "
            f"own clock pins sit behind those gates, so none is a sink of the ungated tree where the column reads 0. The {tied} clock pins that lead "
            f"to a constant (the spare flops) are left out.", ""]

    # REPAIR BUFFERS
    repair = OTHERS[1][0]
    buffers = sorted(name for name in instances if repair.match(name))
    areas = read_cell_areas(args.run / "power" / "power.tcl")
    logs = read_layout_logs(args.logs)
    early = read_def_names(args.placed, LAYOUT)
    unknown = sorted({instances[name][0] for name in buffers} - areas.keys())
    if unknown:
        fail(f"the run's Liberty files give no area for {', '.join(unknown)}")
    if len(buffers) != units_row("repair buffers")[4]:
        fail(f"{len(buffers)} repair buffers against {units_row('repair buffers')[4]} in section 2")

    def cause_of(name):
        cause = next(cause for pattern, cause in REPAIRS if pattern.match(name))
        if cause == "timing":
            return "timing, in timing-driven placement" if name in early else "timing, after the clock tree"
        return cause

    def label_of(cell, net=""):
        if cell is None:
            return "port " + re.sub(r"\[\d+\]$", "", net)
        return re.sub(r" \d+", "", unit_key.get(cell, (0, 0, "other"))[2])

    def far_loads(cell):
        found, stack = collections.Counter(), [cell]
        while stack:
            for pin, nets in cells[stack.pop()][1].items():
                for net in nets if pin in OUTPUT_PINS else ():
                    if not loads.get(net):
                        found["output " + label_of(None, net)] += 1
                    for load, _ in loads.get(net, ()):
                        if LAYOUT.match(load):
                            stack.append(load)
                        else:
                            found[label_of(load)] += 1
        return found

    classes = collections.defaultdict(collections.Counter)
    drivers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    causes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    kinds = [cause for _, cause in REPAIRS[:-1]] + ["timing, in timing-driven placement", "timing, after the clock tree"]
    for name in buffers:
        net = cells[name][1]["A"][0]
        while driver.get(net) and LAYOUT.match(driver[net]):
            net = cells[driver[net]][1]["A"][0]
        reached = far_loads(name)
        main = reached.most_common(1)[0][0] if reached else "nothing"
        source_label = label_of(driver.get(net), net)
        path = f"{source_label} to {main}" + (" and others" if len(reached) > 1 else "")
        cause = cause_of(name)
        area = areas[instances[name][0]]
        classes[path][cause] += 1
        classes[path]["area"] += area
        classes[path]["power"] += instances[name][4]
        drivers[source_label][:] = [drivers[source_label][0] + 1, drivers[source_label][1] + area,
                                    drivers[source_label][2] + instances[name][4]]
        row = causes[cause]
        row[:] = [row[0] + 1, row[1] + area, *(total + value for total, value in zip(row[2:], instances[name][1:]))]

    # Counts against the layout logs
    checks = [("input port buffers", causes["input port buffer"][0], logs["input"]),
              ("output port buffers", causes["output port buffer"][0], logs["output"]),
              ("design repair buffers after placement",
               len([name for name in early if re.match(r"(fanout|load_slew)\d", name)]), logs["design"])]
    for what, counted, logged in checks:
        if counted != logged:
            fail(f"{counted} {what} against {logged} in {args.logs / '4_place.log'}")
    later = causes["timing, after the clock tree"][0]
    inserted = sum(logs[f"timing {stage}"] for stage in ("5_cts", "6_route", "6_eco"))
    if later > inserted:
        fail(f"{later} timing repair buffers are not in {args.placed}, but the logs insert only {inserted} after placement")
    design_late = sum(causes[cause][0] for cause in kinds[2:4]) - sum(
        1 for name in buffers if name in early and re.match(r"(fanout|load_slew)\d", name))
    if design_late > sum(logs[f"design {stage}"] for stage in ("5_cts", "6_route", "6_eco")):
        fail(f"{design_late} design repair buffers were added after placement, more than the logs insert")
    logged = {"input port buffer": f"{logs['input']} inserted", "output port buffer": f"{logs['output']} inserted",
              kinds[2]: f"{logs['fanout']} fanout violations", kinds[3]: f"{logs['slew']} slew, "
              f"{logs['capacitance']} capacitance violations",
              "timing, after the clock tree": f"{inserted} inserted after placement"}
    if logs["placement area"] is not None:
        logged["timing, in timing-driven placement"] = f"{logs['placement area']:.2f} um2 added with sizing"
    sums = [sum(row[index] for row in causes.values()) for index in range(6)]
    out += ["10. Repair buffers", ""]
    out += table(["cause", "buffers", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "layout logs"],
                 [(cause, causes[cause][0], f"{causes[cause][1]:.2f}", *map(mw, causes[cause][2:]), logged.get(cause, ""))
                  for cause in kinds if causes[cause][0]]
                 + [("wire length", 0, "0.00", *[mw(0)] * 4, f"{logs['wire length']} long wires"),
                    ("sum", sums[0], f"{sums[1]:.2f}", *map(mw, sums[2:]), "")])
    ranked = sorted(classes.items(), key=lambda item: (-item[1]["power"], item[0]))
    shown = ranked[:CLASS_ROWS]
    rest = collections.Counter()
    for _, counts in ranked[CLASS_ROWS:]:
        rest.update(counts)
    rows = []
    for path, counts in shown + ([(f"{len(ranked) - CLASS_ROWS} other classes", rest)] if rest else []):
        rows.append([path, sum(counts[cause] for cause in kinds), counts[kinds[0]] + counts[kinds[1]], counts[kinds[2]],
                     counts[kinds[3]], counts[kinds[4]], counts[kinds[5]], f"{counts['area']:.2f}", mw(counts["power"])])
    total = [sum(row[index] for row in rows) for index in range(1, 7)]
    rows.append(["sum", *total, f"{sum(counts['area'] for counts in classes.values()):.2f}",
                 mw(sum(counts["power"] for counts in classes.values()))])
    out += table(["path class", "buffers", "ports", "fanout", "slew or cap", "timing, placement", "timing, later",
                  "area um2", "total mW"], rows)
    out += table(["driving unit", "buffers", "area um2", "total mW"],
                 [(label, row[0], f"{row[1]:.2f}", mw(row[2]))
                  for label, row in sorted(drivers.items(), key=lambda item: (-item[1][2], item[0]))])
    out += [f"The cause is read from the instance name that the repair gave the buffer: input and output for the "
            f"port buffers, fanout and load_slew for the design repair after placement, rebuffer for timing. A "
            f"rebuffer already in {args.placed.name} was inserted by the timing-driven global placement (its "
            f"numbers come before those of the port buffers), the others by the timing repairs after the clock tree "
            f"and at routing. The layout logs' counts must match the port "
            f"buffers and the design repair's buffers in {args.placed.name}, and the later timing buffers must not "
            f"exceed what the logs insert, since the repairs also remove buffers. The design repair found no "
            f"capacitance violation or long wire, and no buffer is named for either. Area is the Liberty area of "
            f"the run's libraries.", "",
            f"A path class names the unit that drives the buffered net and the unit with most of its loads, "
            f"following chains of repair and hold buffers to their ends. Units are those of section 2 without "
            f"their instance number, and the synthesis cells go to the unit that section 2 gives them. The "
            f"{CLASS_ROWS} classes of most power are listed.", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
