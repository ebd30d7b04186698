#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def module_span(text, top):
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"no module {top}")
    return start.start(), text.index("endmodule", start.end())


def inputs(text, top):
    start, end = module_span(text, top)
    names = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", text[start:end], re.M):
        declaration = re.sub(r"^(?:wire\s+)?(?:\[[^\]]*\]\s*)?", "", declaration)
        names |= {name.strip().lstrip("\\") for name in declaration.split(",")}
    return names


def tie_inputs(text, top, names):
    start, end = module_span(text, top)
    body = text[start:end]

    # PORT LIST
    header_end = body.index(";") + 1
    header = body[:header_end]
    for name in names:
        header = re.sub(r"(?<=[(\s])\\?%s\s*,\s*|,\s*\\?%s(?=\s*\))" % (re.escape(name), re.escape(name)), "", header, count=1)

    # DECLARATIONS
    # Some netlists declare a port once more as a wire. The wire then stays,
    # and the tie follows it, since a name may not be used before it is declared.
    rest = body[header_end:]
    for name in names:
        declaration = re.compile(r"^([ \t]*)input(\s+(?:wire\s+)?\\?%s\s*;)\n" % re.escape(name), re.M)
        wire = re.compile(r"^([ \t]*)(wire\s+\\?%s\s*;)\n" % re.escape(name), re.M)
        tie = r"\1%s\n\1assign %s = 1'b0;\n"
        if wire.search(rest):
            rest, count = declaration.subn("", rest)
            rest = wire.sub(tie % (r"\2", name), rest, count=1)
        else:
            rest, count = declaration.subn(tie % (r"wire\2", name), rest)
        if count != 1:
            raise SystemExit(f"no one-bit input {name} in {top}")
    return text[:start] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Tie low the inputs of each netlist's top that the reference's top lacks.")
    parser.add_argument("netlists", type=Path, nargs="+")
    parser.add_argument("--out", type=Path, required=True, help="folder for the netlists, under their own names")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--port", action="append", required=True, help="an input that may be tied")
    args = parser.parse_args()

    reference = inputs(args.reference.read_text(), args.top)
    args.out.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlists:
        text = netlist.read_text()
        extra = inputs(text, args.top) - reference
        tied = [name for name in args.port if name in extra]
        (args.out / netlist.name).write_text(tie_inputs(text, args.top, tied))
        print(f"{netlist.name}: tied low {' '.join(tied) or 'none'}")


if __name__ == "__main__":
    main()
