#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def drop_outputs(text, top, names):
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    # PORT LIST
    header_end = body.index(";") + 1
    header = body[:header_end]
    for name in names:
        header = re.sub(r"\s*\\?%s\s*,|,\s*\\?%s(?=\s*\))" % (re.escape(name), re.escape(name)), "", header, count=1)

    # DECLARATIONS
    rest = body[header_end:]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(name), re.M)
        rest, count = declaration.subn(r"\1wire\2", rest)
        if count != 1:
            raise SystemExit(f"no output {name} in {top}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into plain wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    args.out.write_text(drop_outputs(args.netlist.read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
