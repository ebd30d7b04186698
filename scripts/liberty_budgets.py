#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# Point at which the tables are read: clock and data slew in ps, load in fF.
CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
LOAD = 5.0

INTERFACES = [
    ("ADC lanes", ["adc_data[*]", "adc_sync"]),
    ("hit link, ready", ["hit_ready"]),
    ("hit link, record", ["hit_data[*]", "hit_valid"]),
    ("AHB-Lite inputs", ["haddr[*]", "hsize[*]", "htrans[*]", "hwdata[*]", "hsel", "hwrite", "hready"]),
    ("AHB-Lite outputs", ["hrdata[*]", "hreadyout", "hresp"]),
    ("AHB-Lite reset", ["hresetn"]),
    ("scan enable", ["scan_en"]),
    ("scan inputs", ["scan_in[*]"]),
    ("scan outputs", ["scan_out[*]"]),
    ("core and ADC resets", ["rst_core_n", "rst_adc_n"]),
    ("test mode", ["test_mode"]),
]


def port_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# LIBERTY
def read_liberty(path):
    """Templates and, for each pin, its timing groups."""
    text = open(path).read()
    templates = {"scalar": {"variables": [], "indices": []}}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        template = {"variables": re.findall(r"variable_\d\s*:\s*(\w+)", body)}
        template["indices"] = [
            [float(value) for value in index.split(",")]
            for index in re.findall(r'index_\d\("([^"]*)"\)', body)
        ]
        templates[match.group(1)] = template
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        groups = []
        for timing in re.split(r"\n      timing\(\)\s*\{", match.group(2))[1:]:
            # The model gives the early delays in the groups with an sdf_cond.
            group = {
                "type": re.search(r"timing_type\s*:\s*(\w+)", timing).group(1),
                "early": "sdf_cond" in timing,
                "tables": {},
            }
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", timing, re.S):
                kind, template, values = table.groups()
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', values)]
                group["tables"][kind] = (templates[template], rows)
            groups.append(group)
        pins[match.group(1)] = groups
    return pins


def between(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    for i in range(len(index) - 1):
        if value <= index[i + 1] or i == len(index) - 2:
            return i, i + 1, (value - index[i]) / (index[i + 1] - index[i])


def table_value(table):
    template, rows = table
    point = []
    for variable in template["variables"]:
        if variable == "total_output_net_capacitance":
            point.append(LOAD)
        elif variable.startswith("related_pin") or variable == "input_net_transition":
            point.append(CLOCK_SLEW)
        else:
            point.append(DATA_SLEW)
    if not template["variables"]:
        return rows[0][0]
    if len(template["variables"]) == 1:
        low, high, weight = between(template["indices"][0], point[0])
        row = rows[0]
        return row[low] + weight * (row[high] - row[low])
    low1, high1, weight1 = between(template["indices"][0], point[0])
    low2, high2, weight2 = between(template["indices"][1], point[1])
    top = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
    bottom = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
    return top + weight1 * (bottom - top)


def interface_figures(pins, patterns):
    """Worst setup and hold, and the clock-to-output range, over the ports."""
    setup, hold, late, early = [], [], [], []
    for name, groups in pins.items():
        if not any(port_match(name, pattern) for pattern in patterns):
            continue
        for group in groups:
            if group["type"].startswith("setup"):
                setup.append(max(table_value(group["tables"][kind]) for kind in
                                 ("rise_constraint", "fall_constraint") if kind in group["tables"]))
            elif group["type"].startswith("hold"):
                hold.append(max(table_value(group["tables"][kind]) for kind in
                                ("rise_constraint", "fall_constraint") if kind in group["tables"]))
            elif group["type"] in ("rising_edge", "falling_edge"):
                delays = [table_value(group["tables"][kind]) for kind in ("cell_rise", "cell_fall")
                          if kind in group["tables"]]
                (early if group["early"] else late).append(delays)
    figures = {}
    if setup:
        figures["setup"] = max(setup)
    if hold:
        figures["hold"] = max(hold)
    if late:
        figures["late"] = max(max(delays) for delays in late)
    if early:
        figures["early"] = min(min(delays) for delays in early)
    return figures


# BUDGETS
def read_sdc_ports(path, ports):
    """Clock, reference and min and max delay of each port in the SDC."""
    text = re.sub(r"\\\n", " ", open(path).read())
    found = {}
    periods = {}
    for match in re.finditer(r"create_clock -name (\S+) -period (\S+)", text):
        periods[match.group(1)] = float(match.group(2))
    pattern = (r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
               r"(.*?)\[get_ports \{([^}]*)\}\]")
    for match in re.finditer(pattern, text, re.S):
        direction, value, clock, side, options, names = match.groups()
        against = "mean" if "-reference_pin" in options else "pin"
        for port in ports:
            if any(port_match(port, name) for name in names.split()):
                entry = found.setdefault(port, {"clock": clock, "against": against})
                entry[side] = float(value)
                entry["direction"] = direction
    return found, periods


def spec_entry(limits, port, key):
    for entry in limits.get("timing", {}).get("port", []):
        if "func" in entry.get("modes", ["func"]) and fnmatch.fnmatchcase(port, entry["name"]):
            if key in entry:
                return entry
    return None


def budget_text(limits, sdc, periods, ports):
    """The specification's budget of a group of ports, from its first port."""
    texts = set()
    for port in ports:
        delays = sdc.get(port)
        if delays is None:
            bound = limits.get("timing", {}).get("max_delay_ns")
            texts.add(f"max delay {bound * 1000:.0f} from the port, no hold" if bound else "none")
            continue
        direction = delays["direction"]
        entry = spec_entry(limits, port, f"{direction}_ns") or spec_entry(limits, port, f"{direction}_pct")
        if entry is None:
            texts.add("none")
            continue
        if f"{direction}_ns" in entry:
            low, high = (1000 * value for value in entry[f"{direction}_ns"])
        else:
            period = periods[delays["clock"]]
            low, high = (period * value / 100 for value in entry[f"{direction}_pct"])
        against = "pin" if entry.get("against") == "pin" else "mean arrival"
        texts.add(f"{low:.0f} to {high:.0f} on {delays['clock']}, from the {against}")
    return "; ".join(sorted(texts))


def cell(figures, direction):
    def number(key):
        return f"{figures[key]:.1f}" if key in figures else "none"
    if direction == "output":
        return f"{number('early')} to {number('late')}"
    return f"{number('setup')} / {number('hold')}"


def main():
    parser = argparse.ArgumentParser(
        description="Interface timing of the block's Liberty models beside the port budgets.")
    parser.add_argument("slow", help="Liberty model at SS")
    parser.add_argument("fast", help="Liberty model at FF")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--sdc", required=True, help="functional SDC as handed over")
    args = parser.parse_args()

    slow = read_liberty(args.slow)
    fast = read_liberty(args.fast)
    with open(args.limits, "rb") as channel:
        limits = tomllib.load(channel)
    sdc, periods = read_sdc_ports(args.sdc, list(slow))

    header = ["interface", "ports", "direction", "budget (ps)", "SS (ps)", "FF (ps)"]
    rows = []
    for title, patterns in INTERFACES:
        ports = [port for port in slow if any(port_match(port, pattern) for pattern in patterns)]
        if not ports:
            print(f"liberty budgets: no port of {title} in {args.slow}", file=sys.stderr)
            return 1
        outputs = [port for port in ports if sdc.get(port, {}).get("direction") == "output"]
        direction = "output" if outputs else "input"
        rows.append([
            title,
            ", ".join(patterns),
            "clock to output" if direction == "output" else "setup / hold",
            budget_text(limits, sdc, periods, ports),
            cell(interface_figures(slow, patterns), direction),
            cell(interface_figures(fast, patterns), direction),
        ])

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
