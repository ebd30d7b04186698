#!/usr/bin/env python3
"""Lists the flops of the hclk logic as macro calls for the hresetn split bench."""
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.M | re.S)
TYPEDEF = re.compile(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;")
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)")
ASSIGNED = re.compile(r"(?:^|[;\s])(\w+)\s*(?:\[[^\]]*\]\s*)*<=")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "if", "for", "case", "always_ff", "always_comb", "assign", "begin", "end", "else"}


def preprocess(text, defines):
    """Drops comments and the branches of `ifdef that the defines leave out."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    kept = []
    stack = []
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words else ""
        if directive in ("`ifdef", "`ifndef"):
            taken = (words[1] in defines) == (directive == "`ifdef")
            stack.append([taken, taken])
        elif directive == "`else":
            stack[-1][1] = not stack[-1][0]
        elif directive == "`endif":
            stack.pop()
        elif all(active for _, active in stack):
            kept.append(line)
    return "\n".join(kept)


def block_body(text, start):
    """The statement of an always_ff from its event control to its end."""
    words = re.finditer(r"\b(begin|end)\b|;", text[start:])
    depth = 0
    for word in words:
        if word[0] == "begin":
            depth += 1
        elif word[0] == "end":
            depth -= 1
            if depth == 0:
                return text[start:start + word.end()]
        elif depth == 0:
            return text[start:start + word.end()]
    sys.exit(f"hclk registers: no end of the always_ff at offset {start}")


def module_flops(name, modules, clock, path, out, skip):
    body = modules.get(name)
    if body is None:
        sys.exit(f"hclk registers: module {name} is not in the RTL")
    if re.search(r"\balways\s*@|\balways_latch\b", body):
        sys.exit(f"hclk registers: {name} has a register that is not written in always_ff")
    enums = set(TYPEDEF.findall(body))

    # Gated clocks of the domain
    clocks = {clock} if clock else None
    instances = list(INSTANCE.finditer(body))
    for instance in instances:
        if instance[1] == "ctu_clock_gate" and clocks is not None:
            ports = dict(CONNECTION.findall(body[instance.end():body.index(");", instance.end())]))
            if ports.get("clk") in clocks:
                clocks.add(ports["gclk"])

    # Flops
    names = []
    for event in ALWAYS_FF.finditer(body):
        if clocks is not None and event[1] not in clocks:
            continue
        for variable in ASSIGNED.findall(block_body(body, event.end())):
            if variable not in names:
                names.append(variable)
    for variable in names:
        full = f"{path}.{variable}"
        if full in skip:
            continue
        declared = re.search(rf"^\s*(\w+)\b[^;\n]*\b{variable}\b", body, re.M)
        kind = "HCLK_ENUM_REGISTER" if declared and declared[1] in enums else "HCLK_REGISTER"
        out.append(f"`{kind}({full})")

    # Flops of instances in the domain
    for instance in instances:
        if instance[1] in KEYWORDS or instance[1] not in modules or instance[1] == "ctu_clock_gate":
            continue
        ports = dict(CONNECTION.findall(body[instance.end():body.index(");", instance.end())]))
        if clocks is not None and ports.get("clk") not in clocks:
            continue
        module_flops(instance[1], modules, None, f"{path}.{instance[2]}", out, skip)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=Path, nargs="+")
    parser.add_argument("--scope", action="append", default=[], metavar="PATH=MODULE[:CLOCK]",
                        help="an instance below the top, all of its flops or those on CLOCK")
    parser.add_argument("--skip", action="append", default=[], metavar="PATH", help="a flop left out")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    modules = {}
    for file in args.rtl:
        defined = {define.partition("=")[0] for define in args.define}
        for match in MODULE.finditer(preprocess(file.read_text(), defined)):
            modules[match[1]] = match[2]

    lines = []
    for scope in args.scope:
        path, _, module = scope.partition("=")
        module, _, clock = module.partition(":")
        module_flops(module, modules, clock or None, path, lines, set(args.skip))
    if not lines:
        sys.exit("hclk registers: no flop found")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"hclk registers: {len(lines)} flops in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
