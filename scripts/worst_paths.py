#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_paths(path):
    """Start, end, end pin, group and slack of each path in a timing report."""
    paths = []
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        pins = re.findall(r"[\^v] (\S+) \(", block.split("data arrival time")[0])
        pin = pins[-1] if pins else end
        if slack is None:
            raise ValueError(f"{path}: a path to {end} has no slack line")
        paths.append({"start": start, "end": end, "pin": pin, "group": group,
                      "slack_ps": 1000.0 * float(slack.group(1)),
                      "text": "Startpoint: " + block.rstrip() + "\n"})
    return paths


# Ports carry neither hierarchy nor the register suffix of synthesis.
def path_class(path):
    names = path["start"] + " " + path["end"]
    if path["pin"].endswith(("/SI", "/SE")) or "scan_" in names:
        return "scan"
    if path["group"] == "path delay":
        return "crossing"
    if any("." not in name and "$" not in name for name in (path["start"], path["end"])):
        return "port"
    if "u_mem" in names:
        return "register file"
    if "u_correlator" in names:
        return "correlator loop"
    if "u_divider" in names:
        return "divider step"
    module = re.match(r"(u_[a-z0-9_]+(?:\.u_[a-z0-9_]+)?)", path["end"])
    return "register, " + (module.group(1) if module else "top")


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold endpoints of a sign-off run.")
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--path", action="append", default=[],
                        help="MODE:CORNER:CHECK whose worst path is printed whole, e.g. func:SS:setup")
    arguments = parser.parse_args()

    # WHOLE PATHS
    if arguments.path:
        for item in arguments.path:
            mode, corner, check = item.split(":")
            report = os.path.join(arguments.run, "timing", mode, corner, f"{check}.rpt")
            if not os.path.exists(report):
                print(f"worst paths: {report} is missing")
                return 1
            paths = sorted(read_paths(report), key=lambda p: p["slack_ps"])
            if not paths:
                print(f"worst paths: {report} holds no path")
                return 1
            print(f"Worst {check} path, mode {mode}, corner {corner}, {paths[0]['slack_ps']:.1f} ps:")
            print()
            print(paths[0]["text"])
        return 0

    missing = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = os.path.join(arguments.run, "timing", mode, corner, f"{check}.rpt")
                if not os.path.exists(report):
                    print(f"worst paths: {report} is missing")
                    missing += 1
                    continue
                paths = sorted(read_paths(report), key=lambda p: p["slack_ps"])
                if not paths:
                    print(f"worst paths: {report} holds no path")
                    missing += 1
                    continue
                seen = set()
                shown = 0
                for path in paths:
                    if path["end"] in seen:
                        continue
                    seen.add(path["end"])
                    print(f"{mode:5} {corner} {check:5} {path['slack_ps']:8.1f} ps  "
                          f"{path_class(path):28} {path['start']} -> {path['pin']}")
                    shown += 1
                    if shown == arguments.count:
                        break
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
