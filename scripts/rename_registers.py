#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the patched registers under their names in the new synthesis.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--patch", required=True, help="patch.json")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    with open(args.patch) as handle:
        moves = json.load(handle)["registers"]
    for move in moves:
        old, new = move["instance"], move["new_instance"]
        if old == new:
            continue
        pattern = re.compile(r"(\s)\\%s(\s)" % re.escape(old))
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new}{match.group(2)}", text)
        if count != 1:
            print(f"rename_registers: {old} found {count} times", file=sys.stderr)
            return 1
        print(f"rename_registers: {old} -> {new}")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
