#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import ROOT, design, gate_models

BENCH = ROOT / "tests/reset/reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run: no control output may stay unknown.")
    parser.add_argument("netlist", nargs="?", help="a netlist of the top; without it the RTL runs")
    parser.add_argument("--simulator", help="simulator command (default: SIMULATE_RTL, or SIMULATE_NETLIST with a netlist)")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of those of design.json")
    parser.add_argument("--work", default="build/reset", help="folder for the models and log")
    args = parser.parse_args()

    info = design()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        if not Path(args.netlist).exists():
            sys.exit(f"reset: {args.netlist} does not exist")
        simulator = args.simulator or os.environ.get("SIMULATE_NETLIST")
        sources = gate_models(info["platform"], work / "cells") + [Path(args.netlist).resolve()]
        name = Path(args.netlist).stem
    else:
        simulator = args.simulator or os.environ.get("SIMULATE_RTL")
        sources = sorted((ROOT / "models").glob("*.v"))
        sources += [Path(path).resolve() for path in args.rtl] if args.rtl else [ROOT / path for path in info["files"]]
        name = "rtl"
    if not simulator:
        print("reset: no simulator command given")
        print("RESET XCHECK FAIL")
        return 1

    command = shlex.split(simulator) + [str(path) for path in sources] + [str(BENCH), "--top", BENCH_TOP]
    log = work / f"reset_xcheck_{name}.log"
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = log.read_text().splitlines()
    print(f"reset: {args.netlist or 'RTL'}")
    for line in lines[1:]:
        if line.startswith(("before", "unknown", "samples", "FIGURE", "RESET")) or " ns, " in line:
            print(line if line.startswith(("FIGURE", "RESET")) else f"reset: {line}")
    verdict = [line for line in lines if line.startswith("RESET XCHECK")]
    if status != 0 or not verdict or verdict[-1] != "RESET XCHECK PASS":
        if not verdict:
            print("\n".join(lines[-20:]))
        print(f"reset: simulator exit {status}, log in {log}")
        if not verdict or verdict[-1] != "RESET XCHECK FAIL":
            print("RESET XCHECK FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
