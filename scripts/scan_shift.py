#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CLOCK_PORTS = ("clk_core", "clk_adc", "hclk")
PATTERN_BITS = 96    # bits compared at least at every scan output
MAX_CYCLES = 65536   # size of the bench's vector memory

FLOP = re.compile(r"^(S?DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}


def design():
    return json.loads((ROOT / "design.json").read_text())


# CELL MODELS
def cell_library(platform, work):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = flow_home / "platforms" / platform / "verilog" / "stdcell"
    # dff.v defines three of the SEQ file's flops again, so it is left out.
    sources = sorted(path for path in kit.glob("*.v") if path.name != "dff.v")
    if not sources:
        sys.exit(f"no cell models in {kit}")

    # The kit models the RVT cells only. The LVT and SLVT cells have the same
    # function, so each model is also written under their names.
    work.mkdir(parents=True, exist_ok=True)
    target = work / f"{platform}_cells.v"
    parts = []
    for path in sources:
        text = path.read_text()
        parts.append(text)
        if platform == "asap7":
            for flavour in ("L", "SL"):
                parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    text = "\n".join(parts)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    return target


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def gate_models(platform, work):
    # Our own models stand in only for cells that the kit does not model.
    library = cell_library(platform, work)
    kit_modules = module_names(library)
    ours = [path for path in sorted((ROOT / "models").glob("*.v")) if not module_names(path) & kit_modules]
    return [library] + ours


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            direction = None
            depth = 0
            for token in TOKEN.findall(match.group(2)):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]\w*$", token) and token not in KEYWORDS:
                    pins[token] = direction
            directions[match.group(1)] = pins
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, top):
        self.ports = {}          # bit -> direction
        self.widths = {}         # bus name -> (msb, lsb)
        self.cells = {}          # instance -> cell name
        self.pins = defaultdict(dict)   # instance -> pin -> [bits]
        self.alias = {}
        self._read(path, top)

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def _read(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            sys.exit(f"{path}: no module {top}")
        self.tokens = TOKEN.findall(match.group(1))
        self.position = self.tokens.index(";") + 1
        assigns = []
        while self.position < len(self.tokens):
            word = self._next()
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                assigns.append((left, right))
            else:
                self._instance(word)
        for left, right in assigns:
            for one, other in zip(left, right):
                one, other = self.find(one), self.find(other)
                if one != other:
                    self.alias[one] = other

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def _expect(self, token):
        found = self._next()
        if found != token:
            raise SyntaxError(f"netlist: {token} expected, {found} found")

    def _range(self):
        self._expect("[")
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return msb, lsb

    def _declaration(self, kind):
        bounds = None
        while self._peek() in ("wire", "reg", "logic", "signed"):
            self._next()
        if self._peek() == "[":
            bounds = self._range()
        while True:
            name = self._name(self._next())
            if bounds:
                self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self._bits(name, bounds):
                    self.ports[bit] = kind
            if self._next() == ";":
                break

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    @staticmethod
    def _bits(name, bounds):
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self):
        token = self._next()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                if self._next() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            value = int(re.sub(r"[xXzZ?]", "0", constant.group(3).replace("_", "")), base)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self._name(token)
        if self._peek() == "[" and not token.startswith("\\"):
            self._next()
            first = int(self._next())
            if self._peek() == ":":
                self._next()
                second = int(self._next())
                self._expect("]")
                return self._bits(name, (first, second))
            self._expect("]")
            return [f"{name}[{first}]"]
        return self._bits(name, self.widths.get(name))

    def _instance(self, cell):
        if self._peek() == "#":
            raise SyntaxError(f"netlist: parameters on an instance of {cell}")
        name = self._name(self._next())
        self.cells[name] = cell
        self._expect("(")
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()
            self._expect("(")
            self.pins[name][pin] = self._expression()
            self._expect(")")
            if self._peek() == ",":
                self._next()
        self._next()
        self._expect(";")

    def connect(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({cell for cell in self.cells.values() if cell not in directions})
        if missing:
            sys.exit(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
        for inst, pins in self.pins.items():
            cell_pins = directions[self.cells[inst]]
            for pin, bits in pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if cell_pins.get(pin) == "output":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
        self.port_of = defaultdict(list)
        for bit, direction in self.ports.items():
            self.port_of[self.find(bit)].append(bit)

    def net(self, inst, pin):
        bits = self.pins[inst].get(pin)
        return self.find(bits[0]) if bits else None


# CHAINS
def clock_of(netlist, net, cache):
    # Back through buffers, inverters and clock gates to a port
    path = []
    while net not in cache:
        path.append(net)
        if net in netlist.port_of and netlist.ports[netlist.port_of[net][0]] == "input":
            cache[net] = netlist.port_of[net][0]
            break
        driver = netlist.driver.get(net)
        if driver is None:
            cache[net] = "undriven"
            break
        inst, _ = driver
        cell = netlist.cells[inst]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(inst, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.net(inst, "CLK")
        else:
            cache[net] = f"{inst} ({cell})"
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def chain_ends(netlist, net):
    # SI pins and scan outputs behind buffers and inverters
    ends = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, parity, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in netlist.port_of.get(net, []):
            if bit.startswith("scan_out["):
                ends.append(("port", bit, parity, inverters))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if pin == "SI" and FLOP.match(cell):
                ends.append(("flop", inst, parity, inverters))
            elif pin == "A" and BUFFER.match(cell):
                stack.append((netlist.net(inst, "Y"), parity, inverters))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((netlist.net(inst, "Y"), parity ^ 1, inverters + 1))
    return ends


def trace_chains(netlist):
    errors = []
    chains = []
    scan_inputs = sorted((bit for bit in netlist.ports if bit.startswith("scan_in[")),
                         key=lambda bit: int(bit[8:-1]))
    cache = {}
    for scan_in in scan_inputs:
        index = int(scan_in[8:-1])
        flops = []
        inversions = 0
        parity = 0
        net = netlist.find(scan_in)
        seen = set()
        while True:
            ends = chain_ends(netlist, net)
            if len(ends) != 1:
                where = flops[-1] if flops else scan_in
                found = ", ".join(end[1] for end in ends[:4]) or "nothing"
                errors.append(f"chain {index}: {where} reaches {len(ends)} chain stages ({found})")
                break
            kind, name, step_parity, inverters = ends[0]
            parity ^= step_parity
            inversions += inverters
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends on {name}")
                break
            if name in seen:
                errors.append(f"chain {index}: loops back to {name}")
                break
            seen.add(name)
            flops.append(name)
            output = "QN" if "QN" in netlist.pins[name] else "Q"
            if output == "QN":
                parity ^= 1
                inversions += 1
            net = netlist.net(name, output)
            if net is None:
                errors.append(f"chain {index}: {name} has no output net")
                break
        clocks = sorted({clock_of(netlist, netlist.net(flop, "CLK"), cache) for flop in flops})
        if len(clocks) != 1 or clocks[0] not in CLOCK_PORTS:
            errors.append(f"chain {index}: clocked by {', '.join(clocks) or 'nothing'}")
        if not flops:
            errors.append(f"chain {index}: no flops")
        chains.append({"index": index, "flops": flops, "clock": ",".join(clocks),
                       "inversions": inversions, "parity": parity})

    # Spare flops have their clock on a tie cell and stay out of the chains.
    in_chains = {flop for chain in chains for flop in chain["flops"]}
    all_flops = [inst for inst, cell in netlist.cells.items() if FLOP.match(cell)]
    spares = [inst for inst in all_flops if tied_low(netlist, netlist.net(inst, "CLK"))]
    outside = [inst for inst in all_flops if inst not in in_chains and inst not in spares]
    if outside:
        errors.append(f"{len(outside)} flops are in no chain: {', '.join(outside[:6])}")
    return chains, len(all_flops), spares, errors


def tied_low(netlist, net):
    driver = netlist.driver.get(net)
    return driver is not None and TIE_LOW.match(netlist.cells[driver[0]]) is not None


# PATTERNS
def write_patterns(chains, path, seed):
    # One line a shift cycle: scan_in, expected scan_out and compare mask
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN_BITS
    if cycles > MAX_CYCLES:
        sys.exit(f"{cycles} shift cycles exceed the bench's {MAX_CYCLES}")
    stimulus = [0] * cycles
    expected = [0] * cycles
    mask = [0] * cycles
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        draw = random.Random(seed * 1000 + index)
        bits = [cycle % 2 for cycle in range(32)]
        bits += [(cycle // 2) % 2 for cycle in range(32)]
        bits += [draw.getrandbits(1) for _ in range(cycles - len(bits))]
        for cycle in range(cycles):
            stimulus[cycle] |= bits[cycle] << index
            if cycle >= length:
                expected[cycle] |= (bits[cycle - length] ^ chain["parity"]) << index
                mask[cycle] |= 1 << index
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write(f"{stimulus[cycle]:04x}{expected[cycle]:04x}{mask[cycle]:04x}\n")
    return cycles


def latest_netlist(build):
    stages = sorted(build.glob("[0-9]_*.v"), key=lambda path: (path.name.split("_")[0], path.stat().st_mtime))
    return stages[-1] if stages else None


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", help="default: build/6_final.v")
    parser.add_argument("--latest", action="store_true", help="take the latest stage netlist in build/ if the final one is missing")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_NETLIST"), help="simulator command for netlists")
    parser.add_argument("--work", default="build/scan", help="folder for the models, patterns and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="check the chains without simulating")
    args = parser.parse_args()

    build = ROOT / "build"
    netlist_path = Path(args.netlist) if args.netlist else build / "6_final.v"
    if not netlist_path.exists() and not args.netlist and args.latest:
        netlist_path = latest_netlist(build)
        if netlist_path is None:
            sys.exit("scan: no stage netlist in build/")
    if not netlist_path.exists():
        sys.exit(f"scan: {netlist_path} does not exist")
    netlist_path = netlist_path.resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    info = design()
    models = gate_models(info["platform"], work / "cells")
    netlist = Netlist(netlist_path, info["top"])
    netlist.connect(pin_directions(models))
    chains, flop_count, spares, errors = trace_chains(netlist)

    print(f"scan: {netlist_path}")
    print(f"FIGURE scan_chains {sum(1 for chain in chains if chain['flops'])}")
    print(f"FIGURE scan_flops {sum(len(chain['flops']) for chain in chains)}")
    print(f"scan: {flop_count} flops in the netlist, {len(spares)} of them spares with a tied clock")
    for chain in chains:
        print(f"scan: chain {chain['index']:2d} {len(chain['flops']):5d} flops on {chain['clock']:8s} "
              f"{chain['inversions']:5d} inversions, scan_out {'inverted' if chain['parity'] else 'true'}")
    for error in errors:
        print(f"scan: ERROR {error}")
    if errors:
        print("SCAN SHIFT FAIL")
        return 1
    if args.trace_only:
        print("SCAN TRACE PASS")
        return 0

    if not args.simulator:
        print("scan: no simulator command given (--simulator or SIMULATE_NETLIST)")
        print("SCAN SHIFT FAIL")
        return 1
    patterns = work / "patterns.hex"
    cycles = write_patterns(chains, patterns, args.seed)
    print(f"scan: {cycles} shift cycles at 10 ns")
    command = shlex.split(args.simulator) + [str(path) for path in models] + [str(netlist_path), str(BENCH)]
    command += ["--top", BENCH_TOP, f"+patterns={patterns}", f"+cycles={cycles}"]
    log = work / "scan_shift.log"
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain", "mismatch", "SCAN")):
            print(f"scan: {line}" if not line.startswith("SCAN") else line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status != 0 or not verdict or verdict[-1] != "SCAN SHIFT PASS":
        if not verdict:
            print("\n".join(lines[-20:]))
        print(f"scan: simulator exit {status}, log in {log}")
        if not verdict or verdict[-1] != "SCAN SHIFT FAIL":
            print("SCAN SHIFT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
