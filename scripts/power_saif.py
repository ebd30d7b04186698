#!/usr/bin/env python3
"""The RTL's activity dump renamed to the instances and pins of a layout."""

import argparse
import re
import sys
from collections import defaultdict

# Synthesis names a flop after its RTL register and adds the kind of cell it
# was inferred as, such as u_coarse.coarse[3]$_SDFF_PP0_.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\(|\)|(?:[^\s()\\]|\\.)+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer's reader takes dots and dollars as they are, and brackets escaped.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        sys.exit("power saif: unbalanced parentheses in the dump")
    return stack[0][0]


def collect(items, scope, scopes):
    for item in items:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "INSTANCE":
            collect(item[2:], scope + (unescape(item[1]),), scopes)
        elif item[0] == "NET":
            for net in item[1:]:
                states = {state[0]: int(state[1]) for state in net[1:]}
                scopes[scope][unescape(net[0])] = (states.get("T0", 0), states.get("T1", 0), states.get("TC", 0))


def read_dump(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    tree = parse(text)
    header = {item[0]: " ".join(item[1:]) for item in tree if isinstance(item, list) and item and item[0] != "INSTANCE"}
    scopes = defaultdict(dict)
    collect(tree, (), scopes)
    return header, scopes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-":
                components.append((unescape(fields[1]), fields[2]))
    return components


def read_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin:
                pins[macro][pin] = fields[1]
            elif fields[0] == "END" and fields[1:] == [pin]:
                pin = None
    return pins


def split_path(path):
    names = []
    depth = start = 0
    for k, char in enumerate(path):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            names.append(path[start:k])
            start = k + 1
    names.append(path[start:])
    return names


def find_net(scopes, design, names):
    for cut in range(len(names) - 1, -1, -1):
        nets = scopes.get(design + tuple(names[:cut]))
        if nets is not None and ".".join(names[cut:]) in nets:
            return nets[".".join(names[cut:])]
    return None


def net_bits(scopes, design, path):
    names = split_path(path)
    nets = scopes.get(design + tuple(names[:-1]), {})
    found = {}
    for net, value in nets.items():
        match = re.fullmatch(re.escape(names[-1]) + r"\[(\d+)\]", net)
        if match:
            found[int(match.group(1))] = value
    return [found[k] for k in sorted(found)]


def write_nets(out, nets, indent):
    out.write(f"{indent}(NET\n")
    for net, (low, high, toggles) in nets.items():
        out.write(f"{indent} ({escape(net)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
    out.write(f"{indent})\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, joined by /")
    parser.add_argument("--ports", required=True, help="the scope under the design that copies the ports")
    parser.add_argument("--port-source", action="append", default=[],
                        help="PORT=NET NET ...: the port's bits from these nets, lowest first")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, scopes = read_dump(args.dump)
    design = tuple(args.scope.split("/"))
    if not any(scope[:len(design)] == design for scope in scopes):
        sys.exit(f"power saif: no scope {args.scope} in {args.dump}")
    pins = read_pins(args.lef)

    # FLOPS, CELLS AND MACROS
    instances = {}
    registers = 0
    missed = []
    for name, master in read_components(args.def_file):
        outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
        if REGISTER_SUFFIX.search(name) and len(outputs) == 1:
            registers += 1
            value = find_net(scopes, design, split_path(REGISTER_SUFFIX.sub("", name)))
            if value is None:
                missed.append(name)
                continue
            low, high, toggles = value
            if outputs[0].endswith("N"):
                low, high = high, low
            instances[name] = {outputs[0]: (low, high, toggles)}
            continue
        nets = scopes.get(design + tuple(split_path(name)), {})
        annotated = {pin: nets[pin] for pin in pins[master] if pin in nets}
        if annotated:
            instances[name] = annotated

    # PORTS
    ports = dict(scopes.get(design + (args.ports,), {}))
    for source in args.port_source:
        port, nets = source.split("=", 1)
        values = [value for net in nets.split() for value in net_bits(scopes, design, net)]
        for k, value in enumerate(values):
            ports[f"{port}[{k}]"] = value

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for level, name in enumerate(design):
            out.write(" " * level + f"(INSTANCE {escape(name)}\n")
        indent = " " * len(design)
        write_nets(out, ports, indent)
        for name, nets in instances.items():
            out.write(f"{indent}(INSTANCE {escape(name)}\n")
            write_nets(out, nets, indent + " ")
            out.write(f"{indent})\n")
        for level in range(len(design) - 1, -1, -1):
            out.write(" " * level + ")\n")
        out.write(")\n")

    cell_pins = sum(len(nets) for name, nets in instances.items() if not REGISTER_SUFFIX.search(name))
    print(f"power saif: {registers - len(missed)} of {registers} registers of the layout found in the dump, "
          f"{cell_pins} pins of RTL cells and macros, {len(ports)} port bits")
    for name in missed[:10]:
        print(f"power saif: not in the dump: {name}")
    if len(missed) > 10:
        print(f"power saif: {len(missed) - 10} more registers not in the dump")


if __name__ == "__main__":
    main()
