#!/usr/bin/env python3
import argparse
import fnmatch
import functools
import gzip
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

# SPARE KINDS
# The spare gates of the base layout, by the kind part of their names.
SPARE_KINDS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
KIND_OF_MASTER = {master: kind for kind, master in SPARE_KINDS.items()}

REGISTER_SUFFIX = re.compile(r"\$_\w+$")
EXHAUSTIVE_LIMIT = 20
BDD_NODE_LIMIT = 2_000_000
CANDIDATE_LIMIT = 8                    # base nets tried for one new net


class EcoError(Exception):
    pass


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text!r}")
    return tree


def variables_of(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables_of(child, found)
    return found


def evaluate(tree, values, algebra):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return algebra.const(tree[1])
    if kind == "not":
        return algebra.negate(evaluate(tree[1], values, algebra))
    left = evaluate(tree[1], values, algebra)
    right = evaluate(tree[2], values, algebra)
    return getattr(algebra, "both" if kind == "and" else "either" if kind == "or" else "differ")(left, right)


def to_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    if kind == "not":
        return f"(~{to_python(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1], names)} {operator} {to_python(tree[2], names)})"


def to_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], names)} {operator} {to_verilog(tree[2], names)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None          # (state, next_state tree, clock pin)
        self.gate = None           # clock gate pins by role

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.lstrip()
                if not stripped or stripped.startswith(("values", "index_")):
                    continue
                closes = line.count("}")
                match = group.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).replace('"', "").strip()
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = Cell(argument) if argument not in cells else None
                        if cell is not None:
                            cells[argument] = cell
                    elif kind == "ff" and cell is not None:
                        cell.state = [argument.split(",")[0].strip(), None, None]
                    for _ in range(min(closes, len(stack))):
                        stack.pop()
                    continue
                if closes:
                    for _ in range(min(closes, len(stack))):
                        stack.pop()
                    continue
                if cell is None or not stack:
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                kinds = [kind for kind, _ in stack]
                where = stack[-1]
                if where[0] in ("pin", "bus"):
                    if "bus" in kinds[:-1]:
                        continue
                    pin = where[1]
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = parse_function(value)
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        cell.gate = cell.gate if cell.gate is not None else {}
                        cell.gate[key[len("clock_gate_"):-len("_pin")]] = pin
                elif where[0] == "ff" and cell.state is not None:
                    if key == "next_state":
                        cell.state[1] = parse_function(value)
                    elif key == "clocked_on":
                        cell.state[2] = value
                elif where[0] == "cell" and key == "clock_gating_integrated_cell":
                    cell.gate = cell.gate if cell.gate is not None else {}
    # A clock gate's output is given a plain function for simulation only.
    for cell in cells.values():
        if cell.gate and {"clock", "enable", "out"} <= set(cell.gate):
            enable = ("var", cell.gate["enable"])
            if "test" in cell.gate:
                enable = ("or", enable, ("var", cell.gate["test"]))
            cell.functions[cell.gate["out"]] = ("and", ("var", cell.gate["clock"]), enable)
    return cells


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins           # pin or pin[bit] -> net


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}          # net -> net, from assign statements

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = None
    buses = {}
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_reference(index):
        # one net, a bit of a bus, a slice, a constant or a concatenation
        token = tokens[index]
        if token == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = read_reference(index)
                nets.extend(part)
            return nets, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))], index + 1
        net = name_of(token)
        index += 1
        if index < count and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                last = int(tokens[index + 3])
                step = -1 if first >= last else 1
                return [f"{net}[{bit}]" for bit in range(first, last + step, step)], index + 5
            return [f"{net}[{first}]"], index + 3
        if net in buses:
            first, last = buses[net]
            step = -1 if first >= last else 1
            return [f"{net}[{bit}]" for bit in range(first, last + step, step)], index
        return [net], index

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist = Netlist(name_of(tokens[position + 1]))
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    net = name_of(tokens[position])
                    bits = [net]
                    if width is not None:
                        buses[net] = width
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{net}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                    if token == "input":
                        netlist.inputs.extend(bits)
                    elif token == "output":
                        netlist.outputs.extend(bits)
                position += 1
            position += 1
            continue
        if token == "assign":
            target, position = read_reference(position + 1)
            position += 1
            source, position = read_reference(position)
            for left, right in zip(target, source):
                netlist.aliases[left] = right
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if netlist is not None and position + 2 < count and tokens[position + 2] == "(":
            master = token
            name = name_of(tokens[position + 1])
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    if tokens[position] != ")":
                        nets, position = read_reference(position)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                else:
                    position += 1
            position += 2
            netlist.instances[name] = Instance(name, master, pins)
            continue
        position += 1
    if netlist is None:
        raise EcoError(f"{path}: no module")
    return netlist


def pin_base(pin):
    return pin.split("[")[0]


# DESIGN MODEL
# A netlist with its cells' functions: every net is a function of sources,
# which are input ports, register states (the flop's state variable, IQN on
# this kit) and macro outputs. Register states go by the register name with
# the synthesis suffix stripped, so that the same register in two netlists
# is the same variable.
class Design:
    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.driver = {}           # net -> (instance, pin) or ("<port>", name)
        self.gates = {}            # instance -> (master cell, {output: tree})
        self.registers = {}        # register name -> instance name
        self.sources = {}          # net -> source variable
        self.unknown_masters = set()
        self.unread_registers = []
        self.build()

    def build(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)
            if port in self.held:
                self.sources[port] = f"const:{self.held[port]}"
            else:
                self.sources[port] = f"port:{port}"
        for name, instance in netlist.instances.items():
            cell = self.library.get(instance.master)
            if cell is None:
                self.unknown_masters.add(instance.master)
                continue
            for pin, net in instance.pins.items():
                net = netlist.resolve(net)
                instance.pins[pin] = net
                direction = cell.directions.get(pin_base(pin))
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{netlist.name}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            if cell.state is not None:
                # spare flops read nothing out and take part in no function
                if not any(pin in instance.pins for pin in cell.outputs):
                    self.unread_registers.append(name)
                    self.gates[name] = (cell, {})
                    continue
                register = REGISTER_SUFFIX.sub("", name)
                if register in self.registers:
                    raise EcoError(f"{netlist.name}: register {register} twice")
                self.registers[register] = name
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    if cell.functions.get(pin) != ("var", cell.state[0]):
                        raise EcoError(f"{instance.master}: output {pin} is not the plain state")
                    self.sources[net] = f"reg:{register}"
                self.gates[name] = (cell, {})
                continue
            outputs = {}
            for pin in instance.pins:
                if cell.directions.get(pin_base(pin)) != "output":
                    continue
                if pin in cell.functions:
                    outputs[pin] = cell.functions[pin]
                else:
                    # a macro: each output bit is a source of its own
                    self.sources[instance.pins[pin]] = f"macro:{name}/{pin}"
            self.gates[name] = (cell, outputs)

    # nets that feed a net, up to sources
    def fan_in(self, net):
        if net in self.sources or net.startswith("<const"):
            return []
        driver = self.driver.get(net)
        if driver is None:
            return []
        instance = self.netlist.instances[driver[0]]
        cell, outputs = self.gates[driver[0]]
        tree = outputs.get(driver[1])
        if tree is None:
            return []
        return [instance.pins[pin] for pin in variables_of(tree) if pin in instance.pins]

    def function_of(self, net):
        driver = self.driver[net]
        instance = self.netlist.instances[driver[0]]
        cell, outputs = self.gates[driver[0]]
        return outputs[driver[1]], instance

    def is_undriven(self, net):
        return net not in self.sources and not net.startswith("<const") and (
            net not in self.driver or self.driver[net][1] not in self.gates.get(self.driver[net][0], (None, {}))[1])

    # the cone of nets, inputs first, with the nets of stop as leaves
    def cone(self, roots, stop=None):
        order = []
        seen = set()
        stack = [(net, False) for net in reversed(roots)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if stop is not None and net in stop:
                order.append(net)
                continue
            stack.append((net, True))
            for child in reversed(self.fan_in(net)):
                if child not in seen:
                    stack.append((child, False))
        return order

    def evaluate_cone(self, order, values, algebra):
        result = {}
        for net in order:
            if net.startswith("<const"):
                result[net] = algebra.const(int(net[6]))
            elif net in self.sources:
                source = self.sources[net]
                result[net] = algebra.const(int(source[6:])) if source.startswith("const:") else values[source]
            elif self.is_undriven(net):
                raise EcoError(f"{self.netlist.name}: net {net} has no driver")
            else:
                tree, instance = self.function_of(net)
                pins = {pin: result[instance.pins[pin]] for pin in variables_of(tree)}
                result[net] = evaluate(tree, pins, algebra)
        return result

    # The clock path of a register back to its port, through buffers,
    # inverters and clock gates; each gate adds its enable and test pins.
    def clock_path(self, register):
        instance = self.netlist.instances[self.registers[register]]
        cell = self.library[instance.master]
        net = instance.pins.get(cell.state[2])
        enables = []
        inversions = 0
        for _ in range(200):
            if net in self.sources or net not in self.driver:
                return net, inversions, enables
            name, pin = self.driver[net]
            gate_cell, outputs = self.gates[name]
            gate = self.netlist.instances[name]
            if gate_cell.gate is not None and "out" in gate_cell.gate:
                enables.append([gate.pins[gate_cell.gate[role]] for role in ("enable", "test")
                                if role in gate_cell.gate and gate_cell.gate[role] in gate.pins])
                net = gate.pins[gate_cell.gate["clock"]]
                continue
            tree = outputs.get(pin)
            if tree is None or len(variables_of(tree)) != 1:
                return net, inversions, enables
            if tree[0] == "not":
                inversions += 1
            net = gate.pins[variables_of(tree)[0]]
        raise EcoError(f"{self.netlist.name}: clock path of {register} does not end")

    # The next state that a register takes at its clock edge: its own next
    # state where every gate in its clock path is open, its state otherwise.
    def next_state_nets(self, register):
        instance = self.netlist.instances[self.registers[register]]
        cell = self.library[instance.master]
        inputs = [instance.pins[pin] for pin in variables_of(cell.state[1])]
        _, _, enables = self.clock_path(register)
        return inputs + [net for group in enables for net in group]

    def next_state(self, register, values, algebra):
        instance = self.netlist.instances[self.registers[register]]
        cell = self.library[instance.master]
        pins = {pin: values[instance.pins[pin]] for pin in variables_of(cell.state[1])}
        state = evaluate(cell.state[1], pins, algebra)
        _, _, enables = self.clock_path(register)
        current = values[f"reg:{register}"]
        for group in enables:
            open_gate = algebra.const(0)
            for net in group:
                open_gate = algebra.either(open_gate, values[net])
            state = algebra.either(algebra.both(open_gate, state), algebra.both(algebra.negate(open_gate), current))
        return state


# ALGEBRAS
class Words:
    def __init__(self, words):
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.zeros = np.zeros(words, dtype=np.uint64)

    def const(self, value):
        return self.ones if value else self.zeros

    def negate(self, a):
        return ~a

    def both(self, a, b):
        return a & b

    def either(self, a, b):
        return a | b

    def differ(self, a, b):
        return a ^ b


class Bdd:
    def __init__(self, limit):
        self.limit = limit
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is not None:
            return found
        if len(self.level) >= self.limit:
            raise EcoError(f"BDD over {self.limit} nodes")
        self.level.append(level)
        self.low.append(low)
        self.high.append(high)
        self.unique[key] = len(self.level) - 1
        return len(self.level) - 1

    def variable(self, level):
        return self.node(level, 0, 1)

    def const(self, value):
        return 1 if value else 0

    def apply(self, operator, a, b):
        if operator == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        elif operator == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0:
                return b
            if b == 0 or a == b:
                return a
        else:
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
        if a > b:
            a, b = b, a
        key = (operator, a, b)
        found = self.cache.get(key)
        if found is not None:
            return found
        level = min(self.level[a], self.level[b])
        a_low, a_high = (self.low[a], self.high[a]) if self.level[a] == level else (a, a)
        b_low, b_high = (self.low[b], self.high[b]) if self.level[b] == level else (b, b)
        result = self.node(level, self.apply(operator, a_low, b_low), self.apply(operator, a_high, b_high))
        self.cache[key] = result
        return result

    def negate(self, a):
        return self.apply("xor", a, 1) if a > 1 else 1 - a

    def both(self, a, b):
        return self.apply("and", a, b)

    def either(self, a, b):
        return self.apply("or", a, b)

    def differ(self, a, b):
        return self.apply("xor", a, b)


# SIGNATURES
class Signatures:
    def __init__(self, words, seed):
        self.words = words
        self.generator = np.random.default_rng(seed)
        self.values = {}
        self.algebra = Words(words)

    def source(self, name):
        if name not in self.values:
            self.values[name] = self.generator.integers(0, 1 << 64, size=self.words, dtype=np.uint64)
        return self.values[name]


def simulate(design, signatures):
    # every net of the design, in one pass in topological order
    values = {}
    for net, source in design.sources.items():
        if source.startswith("const:"):
            values[net] = signatures.algebra.const(int(source[6:]))
        else:
            values[net] = signatures.source(source)
    compiled = {}
    pending = {}
    ready = []
    for name, (cell, outputs) in design.gates.items():
        if not outputs or cell.state is not None:
            continue
        instance = design.netlist.instances[name]
        needed = set()
        for tree in outputs.values():
            for pin in variables_of(tree):
                net = instance.pins.get(pin)
                if net is None:
                    raise EcoError(f"{design.netlist.name}: {name} has no net on {pin}")
                if net not in values and not net.startswith("<const"):
                    needed.add(net)
        pending[name] = needed
        if not needed:
            ready.append(name)
    waiting = {}
    for name, needed in pending.items():
        for net in needed:
            waiting.setdefault(net, []).append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        cell, outputs = design.gates[name]
        instance = design.netlist.instances[name]
        for pin, tree in outputs.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            key = (cell.name, pin)
            if key not in compiled:
                names = {variable: f"v[{index}]" for index, variable in enumerate(variables_of(tree))}
                compiled[key] = (eval(f"lambda v: {to_python(tree, names)}",
                                      {"ONES": signatures.algebra.ones, "ZEROS": signatures.algebra.zeros}),
                                 variables_of(tree))
            function, pins = compiled[key]
            arguments = []
            for variable in pins:
                source = instance.pins[variable]
                arguments.append(signatures.algebra.const(int(source[6])) if source.startswith("<const")
                                 else values[source])
            values[net] = function(arguments)
            for reader in waiting.pop(net, []):
                pending[reader].discard(net)
                if not pending[reader]:
                    ready.append(reader)
    stuck = [name for name, needed in pending.items() if needed]
    if stuck:
        undriven = sorted({net for name in stuck for net in pending[name] if design.is_undriven(net)})
        if undriven:
            raise EcoError(f"{design.netlist.name}: {len(undriven)} nets without driver, such as {undriven[:3]}")
        raise EcoError(f"{design.netlist.name}: combinational loop through {stuck[:3]}")
    return values


# PROOFS
# Two functions of sources are equal when they agree on every assignment of
# their joint support (up to EXHAUSTIVE_LIMIT sources), or when their BDDs
# are the same node.
def support_of(design, order):
    support = []
    for net in order:
        source = design.sources.get(net)
        if source is not None and not source.startswith("const:"):
            support.append(source)
    return support


@functools.lru_cache(maxsize=None)
def exhaustive_patterns(count):
    size = 1 << count
    words = max(1, size // 64)
    patterns = np.arange(words * 64, dtype=np.uint64) % np.uint64(size)
    shifts = np.arange(64, dtype=np.uint64)
    values = []
    for index in range(count):
        bits = ((patterns >> np.uint64(index)) & np.uint64(1)).reshape(words, 64)
        values.append((bits << shifts).sum(axis=1, dtype=np.uint64))
    mask = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
    if size < 64:
        mask[:] = np.uint64((1 << size) - 1)
    return words, values, mask


def prove(left, right):
    # each side is (design, root nets, function of the root values)
    sides = []
    support = []
    for design, roots, function in (left, right):
        order = design.cone(roots)
        sides.append((design, order, function))
        for name in support_of(design, order) + [f"reg:{register}" for register in function.registers]:
            if name not in support:
                support.append(name)
    if len(support) <= EXHAUSTIVE_LIMIT:
        words, patterns, mask = exhaustive_patterns(len(support))
        algebra = Words(words)
        values = dict(zip(support, patterns))
        outcome = [function(design, design.evaluate_cone(order, values, algebra), algebra, values)
                   for design, order, function in sides]
        return bool(np.all(((outcome[0] ^ outcome[1]) & mask) == 0)), f"exhaustive over {len(support)} inputs"
    bdd = Bdd(BDD_NODE_LIMIT)
    values = {name: bdd.variable(level) for level, name in enumerate(support)}
    outcome = [function(design, design.evaluate_cone(order, values, bdd), bdd, values)
               for design, order, function in sides]
    return outcome[0] == outcome[1], f"BDD over {len(support)} inputs, {len(bdd.level)} nodes"


class NetFunction:
    registers = ()

    def __init__(self, net):
        self.net = net

    def __call__(self, design, nets, algebra, values):
        return nets[self.net]


class NextStateFunction:
    def __init__(self, register):
        self.registers = (register,)
        self.register = register

    def __call__(self, design, nets, algebra, values):
        merged = dict(nets)
        merged.update(values)
        return design.next_state(self.register, merged, algebra)


# PATCH
def readable(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def choose_base_net(candidates, base):
    # Logic nets first, then buffered copies, and input ports last, since a
    # load on a port net would move the port's own timing.
    def rank(net):
        driver = base.driver.get(net)
        port = driver is not None and driver[0] == "<port>"
        buffered = False
        if driver is not None and not port and net not in base.sources:
            tree = base.gates[driver[0]][1].get(driver[1])
            buffered = tree is not None and tree[0] == "var"
        return (port, net.startswith("spare_"), buffered, net.startswith(("net", "clknet")), net)
    return sorted(candidates, key=rank)


def write_patch_module(path, new, count, structural, muxes, cuts):
    # Residual gates of the new netlist between the cuts and the structural
    # roots, and a multiplexer in front of the old next state for the others.
    ports = {}

    def port(base_net):
        name = f"c_{readable(base_net)}"
        ports[name] = base_net
        return name

    names = {}
    body = []
    gates = 0
    order = new.cone(list(structural.values()), stop=set(cuts)) if structural else []
    for net in order:
        if net in cuts:
            names[net] = port(cuts[net])
            continue
        if net.startswith("<const"):
            names[net] = f"1'b{net[6]}"
            continue
        if net in new.sources:
            raise EcoError(f"new netlist: source {new.sources[net]} has no net of equal function in the base")
        tree, instance = new.function_of(net)
        names[net] = f"n_{len(body) // 2}"
        pins = {pin: names[instance.pins[pin]] for pin in variables_of(tree)}
        body.append(f"  wire {names[net]};")
        body.append(f"  assign {names[net]} = {to_verilog(tree, pins)};")
        gates += 1
    outputs = []
    for index in range(count):
        if index in structural:
            outputs.append(f"  assign d_{index} = {names[structural[index]]};")
            continue
        select, select_inverted, high, high_inverted, low = muxes[index]
        select_term = ("~" if select_inverted else "") + port(select)
        if high.startswith("<const"):
            high_term = f"1'b{high[6]}"
        else:
            high_term = ("~" if high_inverted else "") + port(high)
        outputs.append(f"  assign d_{index} = {select_term} ? {high_term} : {port(low)};")
    lines = ["module eco_patch ("]
    declarations = [f"  input  {name}" for name in sorted(ports)]
    declarations += [f"  output d_{index}" for index in range(count)]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.extend(body)
    lines.extend(outputs)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return gates, ports


# A changed register whose new next state N only differs from its old one
# D where a base net s is set, and equals a base net g there, is patched as
# N = s ? g : D. Either net may be taken inverted, and g may be a constant.
def find_multiplexer(target, old, matrix, names, limit):
    difference = target ^ old
    ones = np.full_like(target, np.uint64(0xFFFFFFFFFFFFFFFF))
    if not difference.any():
        return None
    choices = []
    for inverted in (False, True):
        covers = np.flatnonzero(np.all((difference & ~(~matrix if inverted else matrix)) == 0, axis=1))
        selects = ~matrix[covers] if inverted else matrix[covers]
        weights = np.unpackbits(selects.view(np.uint8), axis=1).sum(axis=1)
        choices.extend((int(weight), inverted, int(index)) for weight, index in zip(weights, covers))
    choices.sort(key=lambda item: (item[0], item[1], names[item[2]]))
    found = []
    for weight, inverted, index in choices[:limit]:
        select = ~matrix[index] if inverted else matrix[index]
        wanted = target & select
        for constant in (0, 1):
            if np.array_equal((ones if constant else np.zeros_like(target)) & select, wanted):
                found.append((1 + int(inverted), names[index], inverted, f"<const{constant}>", False))
        for high_inverted in (False, True):
            rows = np.all(((~matrix if high_inverted else matrix) & select) == wanted, axis=1)
            for high in np.flatnonzero(rows)[:4]:
                found.append((3 + int(inverted) + int(high_inverted), names[index], inverted, names[high],
                              high_inverted))
        if len(found) >= 8:
            break
    return sorted(found)


class MultiplexerFunction:
    registers = ()

    def __init__(self, select, select_inverted, high, high_inverted, low):
        self.form = (select, select_inverted, high, high_inverted, low)

    def __call__(self, design, nets, algebra, values):
        select, select_inverted, high, high_inverted, low = self.form
        choose = algebra.negate(nets[select]) if select_inverted else nets[select]
        if high.startswith("<const"):
            taken = algebra.const(int(high[6]))
        else:
            taken = algebra.negate(nets[high]) if high_inverted else nets[high]
        return algebra.either(algebra.both(choose, taken), algebra.both(algebra.negate(choose), nets[low]))

    def roots(self):
        select, _, high, _, low = self.form
        return [net for net in (select, high, low) if not net.startswith("<const")]


def map_module(mapper, logic, mapped_path, log_path):
    masters = [master for kind, master in SPARE_KINDS.items() if kind != "tiehi"]
    command = mapper.split() + [str(logic), str(mapped_path)] + masters
    status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log_path).write_text(status.stdout)
    if status.returncode != 0:
        raise EcoError(f"mapping failed (exit {status.returncode}), see {log_path}")
    return read_verilog(mapped_path)


def main():
    parser = argparse.ArgumentParser(description="Derive a spare-cell patch of a routed netlist from a new synthesis.")
    parser.add_argument("--base", required=True, help="routed netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held in both netlists")
    parser.add_argument("--mapper", required=True, help="command that maps IN.v to OUT.v on the spare kinds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="patch.json")
    parser.add_argument("--record", required=True, help="readable record of the patch")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out, such as scan_out*")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    record = []
    start = time.monotonic()

    def progress(text):
        print(f"eco patch: {text} ({time.monotonic() - start:.0f} s)")

    def note(text=""):
        print(text)
        record.append(text)

    library = read_liberty(args.liberty)
    progress(f"{len(library)} cells of {len(args.liberty)} Liberty files")
    base = Design(read_verilog(args.base), library, held)
    new = Design(read_verilog(args.new), library, held)
    progress(f"base {len(base.netlist.instances)} instances, new {len(new.netlist.instances)}, "
             f"{len(base.unread_registers)} flops of the base without outputs left out")
    for design in (base, new):
        physical = {master for master in design.unknown_masters if not re.match(r"^(TAPCELL|FILLER|DECAP)", master)}
        if physical:
            raise EcoError(f"{design.netlist.name}: masters without Liberty: {sorted(physical)[:5]}")

    # SIGNATURES
    signatures = Signatures(args.patterns // 64, args.seed)
    base_values = simulate(base, signatures)
    new_values = simulate(new, signatures)
    progress("signatures of both netlists")
    by_signature = {}
    for net, value in base_values.items():
        if base.sources.get(net, "").startswith("const:"):
            continue
        by_signature.setdefault(value.tobytes(), []).append(net)

    # CHANGED REGISTERS
    only_base = sorted(set(base.registers) - set(new.registers))
    only_new = sorted(set(new.registers) - set(base.registers))
    if only_base or only_new:
        raise EcoError(f"registers differ: {len(only_base)} only in the base ({only_base[:3]}), "
                       f"{len(only_new)} only in the new netlist ({only_new[:3]})")
    changed = []
    merged_base = dict(base_values)
    merged_base.update(signatures.values)
    merged_new = dict(new_values)
    merged_new.update(signatures.values)
    for register in sorted(new.registers):
        if not np.array_equal(base.next_state(register, merged_base, signatures.algebra),
                              new.next_state(register, merged_new, signatures.algebra)):
            changed.append(register)

    def differs(left, right):
        return (left is None) != (right is None) or (left is not None and not np.array_equal(left, right))

    outputs_changed = [port for port in new.netlist.outputs
                       if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip_port)
                       and differs(base_values.get(base.netlist.resolve(port)),
                                   new_values.get(new.netlist.resolve(port)))]
    macro_pins_changed = []
    for name, instance in new.netlist.instances.items():
        cell = library.get(instance.master)
        if cell is None or cell.functions or cell.state is not None or cell.gate is not None:
            continue
        base_instance = base.netlist.instances.get(name)
        if base_instance is None:
            raise EcoError(f"macro {name} is not in the base")
        for pin, net in instance.pins.items():
            if cell.directions.get(pin_base(pin)) == "input" and differs(
                    new_values.get(net), base_values.get(base_instance.pins.get(pin))):
                macro_pins_changed.append(f"{name}/{pin}")
    note(f"eco patch: {len(new.registers)} registers compared on {args.patterns} random patterns, "
         f"{len(changed)} changed")
    if outputs_changed or macro_pins_changed:
        raise EcoError(f"outputs or macro inputs changed, which a register patch does not cover: "
                       f"{(outputs_changed + macro_pins_changed)[:5]}")
    if not changed:
        patch = {"base": args.base, "new": args.new, "patterns": args.patterns, "registers": [], "gates": [],
                 "nets": [], "cuts": [], "multiplexers": [], "proofs": [], "kinds": {}}
        Path(args.out).write_text(json.dumps(patch, indent=2) + "\n")
        note("eco patch: no register changed, so the patch is empty and binds no spare")
        Path(args.record).write_text("\n".join(record) + "\n")
        return 0

    # CONES AND CUTS
    roots_by_register = {}
    for register in changed:
        base_path = base.clock_path(register)
        new_path = new.clock_path(register)
        if base_path[0] != new_path[0] or base_path[1] % 2 != new_path[1] % 2 or len(base_path[2]) != len(new_path[2]):
            raise EcoError(f"{register}: clock path differs from the base, which moving D does not mend")
        instance = new.netlist.instances[new.registers[register]]
        cell = library[instance.master]
        state_pins = variables_of(cell.state[1])
        if state_pins != ["D"]:
            raise EcoError(f"{register}: next state on {state_pins}, only D is patched")
        roots_by_register[register] = instance.pins["D"]

    cuts = {}
    proofs = []
    rejected = set()
    roots = [roots_by_register[register] for register in changed]
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        candidates = by_signature.get(new_values[net].tobytes(), []) if net in new_values else []
        chosen = None
        for candidate in choose_base_net(candidates, base)[:CANDIDATE_LIMIT]:
            if (net, candidate) in rejected:
                continue
            equal, method = prove((new, [net], NetFunction(net)), (base, [candidate], NetFunction(candidate)))
            if equal:
                chosen = candidate
                proofs.append((net, candidate, method))
                break
            rejected.add((net, candidate))
            note(f"eco patch: {net} and base {candidate} share a signature but differ ({method})")
        if chosen is not None:
            cuts[net] = chosen
            continue
        if net in new.sources:
            raise EcoError(f"source {new.sources[net]} of the new netlist has no equal net in the base")
        stack.extend(new.fan_in(net))

    structural = dict(enumerate(roots))
    logic = work / "patch_logic.v"
    residual, ports = write_patch_module(logic, new, len(changed), structural, {}, cuts)
    note(f"eco patch: {len(cuts)} cut nets, {residual} residual gates of the new netlist")
    mapped = map_module(args.mapper, logic, work / "patch_mapped.v", work / "patch_map.log")
    note(f"eco patch: the cone cut maps to {len(mapped.instances)} gates")

    # MULTIPLEXERS
    usable = [net for net, value in base_values.items() if base.sources.get(net, "").split(":")[0] != "const"
              and not net.startswith("spare_")]
    matrix = np.stack([base_values[net] for net in usable])
    muxes = {}
    chosen = {}
    for index, register in enumerate(changed):
        old = base.netlist.instances[base.registers[register]].pins["D"]
        found = find_multiplexer(new_values[roots[index]], base_values[old], matrix, usable, 64)
        for cost, select, select_inverted, high, high_inverted in found or []:
            form = (select, select_inverted, high, high_inverted, old)
            function = MultiplexerFunction(*form)
            equal, method = prove((new, [roots[index]], NetFunction(roots[index])),
                                  (base, function.roots(), function))
            if equal:
                muxes[index] = form
                note(f"eco patch: {register} = {'!' if select_inverted else ''}{select} ? "
                     f"{'!' if high_inverted else ''}{high} : {old} ({method})")
                break
    if muxes:
        alternative = work / "patch_logic_mux.v"
        _, mux_ports = write_patch_module(alternative, new, len(changed),
                                          {index: root for index, root in structural.items() if index not in muxes},
                                          muxes, {net: base_net for net, base_net in cuts.items()})
        mux_mapped = map_module(args.mapper, alternative, work / "patch_mapped_mux.v", work / "patch_map_mux.log")
        note(f"eco patch: with {len(muxes)} multiplexers the patch maps to {len(mux_mapped.instances)} gates")
        if len(mux_mapped.instances) < len(mapped.instances):
            mapped = mux_mapped
            ports = mux_ports
            chosen = muxes
    base_of_port = ports
    patch_net = {}
    gates = []
    for name, instance in sorted(mapped.instances.items()):
        kind = KIND_OF_MASTER.get(instance.master)
        if kind is None:
            raise EcoError(f"mapping used {instance.master}, which is no spare kind")
        gates.append((name, instance, kind))

    def patch_name(net):
        net = mapped.resolve(net)
        if net in base_of_port:
            return base_of_port[net]
        if net.startswith("<const"):
            raise EcoError(f"mapping left a constant on a gate ({net})")
        if net not in patch_net:
            patch_net[net] = f"eco_net_{len(patch_net) + 1}"
        return patch_net[net]

    moves = []
    for index, register in enumerate(changed):
        target = patch_name(f"d_{index}")
        instance_name = base.registers[register]
        moves.append({"register": register, "instance": instance_name, "new_instance": new.registers[register], "pin": "D",
                      "from": base.netlist.instances[instance_name].pins["D"], "to": target})
    entries = []
    for count, (name, instance, kind) in enumerate(gates, 1):
        cell = library[instance.master]
        entry = {"name": f"eco_gate_{count}", "kind": kind, "master": instance.master,
                 "inputs": {}, "outputs": {}}
        for pin, net in sorted(instance.pins.items()):
            side = "outputs" if cell.directions.get(pin) == "output" else "inputs"
            entry[side][pin] = patch_name(net)
        entries.append(entry)
    driven = {net for entry in entries for net in entry["outputs"].values()}
    for net in set(patch_net.values()) - driven:
        raise EcoError(f"patch net {net} has no driver in the mapping")

    # FINAL PROOF
    # The base netlist with the gates of the patch and the moved D pins
    # against the new netlist, register by register.
    patched_netlist = read_verilog(args.base)
    for entry in entries:
        pins = dict(entry["inputs"])
        pins.update(entry["outputs"])
        patched_netlist.instances[entry["name"]] = Instance(entry["name"], entry["master"], pins)
    for move in moves:
        patched_netlist.instances[move["instance"]].pins["D"] = move["to"]
    patched = Design(patched_netlist, library, held)
    final = []
    for register in changed:
        equal, method = prove((new, new.next_state_nets(register), NextStateFunction(register)),
                              (patched, patched.next_state_nets(register), NextStateFunction(register)))
        final.append((register, equal, method))
        if not equal:
            raise EcoError(f"{register}: the patched next state differs from the new netlist's ({method})")
    patched_values = simulate(patched, signatures)
    merged = dict(patched_values)
    merged.update(signatures.values)
    for register in sorted(new.registers):
        if not np.array_equal(patched.next_state(register, merged, signatures.algebra),
                              new.next_state(register, merged_new, signatures.algebra)):
            raise EcoError(f"{register}: differs after the patch on random patterns")

    # RESULTS
    counts = {}
    for entry in entries:
        counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
    patch = {
        "base": args.base,
        "new": args.new,
        "patterns": args.patterns,
        "registers": moves,
        "gates": entries,
        "nets": sorted(patch_net.values(), key=lambda name: int(name.rsplit("_", 1)[1])),
        "cuts": [{"new": net, "base": cuts[net], "proof": method} for net, _, method in
                 sorted(proofs, key=lambda item: item[0])],
        "multiplexers": [{"register": changed[index], "select": form[0], "select_inverted": form[1],
                          "high": form[2], "high_inverted": form[3], "low": form[4]}
                         for index, form in sorted(chosen.items())],
        "proofs": [{"register": register, "proof": method} for register, _, method in final],
        "kinds": counts,
    }
    Path(args.out).write_text(json.dumps(patch, indent=2) + "\n")

    note()
    note("Changed registers")
    for move in moves:
        note(f"  {move['register']:<40} {move['instance']}/D  {move['from']} -> {move['to']}")
    note()
    note("Cut nets (new netlist = base netlist)")
    for net, base_net, method in sorted(proofs):
        note(f"  {net:<14} = {base_net:<40} {method}")
    if chosen:
        note()
        note("Multiplexers in front of the old next state")
        for index, (select, select_inverted, high, high_inverted, low) in sorted(chosen.items()):
            note(f"  {changed[index]:<40} {'!' if select_inverted else ''}{select} ? "
                 f"{'!' if high_inverted else ''}{high} : {low}")
    note()
    note("Mapped gates")
    for entry in entries:
        inputs = ", ".join(f"{pin}={net}" for pin, net in entry["inputs"].items())
        outputs = ", ".join(f"{pin}={net}" for pin, net in entry["outputs"].items())
        note(f"  {entry['name']:<10} {entry['kind']:<6} {entry['master']:<22} {outputs}  <- {inputs}")
    note()
    note("Gates by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    note()
    note("Next-state proofs of the patched base")
    for register, _, method in final:
        note(f"  {register:<40} equal, {method}")
    Path(args.record).write_text("\n".join(record) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        sys.exit(1)
