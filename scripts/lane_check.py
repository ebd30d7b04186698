#!/usr/bin/env python3
"""Judges the main bench's runs at one lane count from their logs."""
import argparse
import re
import sys
from pathlib import Path

INTERVAL_LANE_MAX = 320.0
LATENCY_MAX = 110.0


def figures(text):
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", text, flags=re.M):
        found[name] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=Path, help="folder with one log a run")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--runs", type=int, required=True, help="runs that the bench lists")
    parser.add_argument("--miss", action="append", default=[],
                        help="a known miss: a run's log name, or interval or latency")
    args = parser.parse_args()

    failures = []
    missed = set()
    logs = sorted(args.logs.glob("*.log"))
    if len(logs) != args.runs:
        failures.append(f"{len(logs)} run logs in {args.logs}, {args.runs} expected")
    seen = {}
    for log in logs:
        text = log.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip()]
        if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
            last = lines[-1].strip() if lines else "no output"
            if log.stem in args.miss:
                missed.add(log.stem)
                print(f"lanes {args.lanes}: MISS {log.stem}: {last} (listed)")
            else:
                failures.append(f"{log.stem}: {last}")
        for name, value in figures(text).items():
            seen.setdefault(name, value)

    for name in ("mac_lanes", "event_interval_cycles", "latency_cycles"):
        if name not in seen:
            failures.append(f"no FIGURE {name} in any run")
    if "mac_lanes" in seen and seen["mac_lanes"] != args.lanes:
        failures.append(f"the bench reports {seen['mac_lanes']:g} lanes, the build has {args.lanes}")
    if "event_interval_cycles" in seen:
        product = seen["event_interval_cycles"] * args.lanes
        print(f"FIGURE lanes_{args.lanes}_interval_cycles {seen['event_interval_cycles']:.2f}")
        print(f"FIGURE lanes_{args.lanes}_interval_lane_cycles {product:.1f}")
        if product > INTERVAL_LANE_MAX:
            if "interval" in args.miss:
                missed.add("interval")
                print(f"lanes {args.lanes}: MISS interval times lanes is {product:.1f}, above {INTERVAL_LANE_MAX:g} (listed)")
            else:
                failures.append(f"interval times lanes is {product:.1f}, above {INTERVAL_LANE_MAX:g}")
    if "latency_cycles" in seen:
        print(f"FIGURE lanes_{args.lanes}_latency_cycles {seen['latency_cycles']:.1f}")
        if seen["latency_cycles"] > LATENCY_MAX:
            if "latency" in args.miss:
                missed.add("latency")
                print(f"lanes {args.lanes}: MISS latency is {seen['latency_cycles']:.1f} cycles (listed)")
            else:
                failures.append(f"latency is {seen['latency_cycles']:.1f} cycles, above {LATENCY_MAX:g}")

    # A listed miss that no longer fails must leave the list.
    for miss in args.miss:
        if miss not in missed:
            failures.append(f"{miss} is listed as a miss and passes")

    for failure in failures:
        print(f"lanes {args.lanes}: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    if missed:
        verdict += f", {len(missed)} listed miss{'es' if len(missed) > 1 else ''}: {' '.join(sorted(missed))}"
    print(f"lanes {args.lanes}: {len(logs)} runs, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
