#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

# A netlist of the base with the gates of an ECO patch added and the moved
# register pins connected to them. The text is edited in place, so every
# other cell and net keeps its name and order.
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if PLAIN.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Write a base netlist with an ECO patch applied.")
    parser.add_argument("netlist")
    parser.add_argument("patch", help="patch.json of scripts/eco_patch.py for this netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    patch = json.loads(Path(args.patch).read_text())

    # Moved register pins
    for move in patch["registers"]:
        head = re.compile(r"\s\\?%s\s*\(" % re.escape(move["instance"]))
        found = head.search(text)
        if not found:
            print(f"apply_patch: no instance {move['instance']}", file=sys.stderr)
            return 1
        end = text.index(");", found.end())
        body = text[found.end():end]
        pin = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(move["pin"]), re.escape(verilog_name(move["from"]).strip())))
        body, count = pin.subn(f".{move['pin']}({verilog_name(move['to'])})", body)
        if count != 1:
            print(f"apply_patch: {move['instance']}/{move['pin']} is not on {move['from']}", file=sys.stderr)
            return 1
        text = text[:found.end()] + body + text[end:]

    # New nets and gates, before the end of the top module
    lines = [f"  wire {verilog_name(net)};" for net in patch["nets"]]
    for gate in patch["gates"]:
        pins = [f".{pin}({verilog_name(net)})" for pin, net in {**gate["inputs"], **gate["outputs"]}.items()]
        lines.append(f"  {gate['master']} {verilog_name(gate['name'])} ({', '.join(pins)});")
    if lines:
        last = text.rindex("endmodule")
        text = text[:last] + "\n".join(lines) + "\n" + text[last:]

    Path(args.out).write_text(text)
    print(f"apply_patch: {args.out}, {len(patch['gates'])} gates, {len(patch['registers'])} register pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
