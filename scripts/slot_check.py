#!/usr/bin/env python3
"""Judges the runs of the slot-order bench from their logs."""
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^RESULT lanes (\d+) fold_every (\d+) one_channel (\d+) .*events (\d+) checked (\d+) errors (\d+)", re.M)
INTERVAL = re.compile(r"^RESULT interval mean ([\d.]+) min \d+ max \d+ \(limit ([\d.]+)\)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=Path, nargs="+")
    parser.add_argument("--miss", action="append", default=[], help="log name of a known interval miss")
    args = parser.parse_args()

    failures = []
    missed = set()
    for log in args.logs:
        text = log.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip()]
        result = RESULT.search(text)
        interval = INTERVAL.search(text)
        if not lines or lines[-1].strip() != "BENCH PASS" or not result or not interval:
            failures.append(f"{log.stem}: {lines[-1].strip() if lines else 'no output'}")
            continue
        lanes, one_channel = int(result[1]), int(result[3])
        mean, limit = float(interval[1]), float(interval[2])
        over = not one_channel and mean > limit + 1e-9
        mark = "over the limit" if over else "within" if not one_channel else "one channel, not judged"
        print(f"{log.stem}: {lanes} lanes, interval {mean:.2f} against {limit:.2f}, {mark}")
        if over:
            if log.stem in args.miss:
                missed.add(log.stem)
                print(f"{log.stem}: MISS (listed)")
            else:
                failures.append(f"{log.stem}: interval {mean:.2f} above {limit:.2f}")
    for miss in args.miss:
        if miss not in missed:
            failures.append(f"{miss} is listed as a miss and is within its limit or did not run")
    for failure in failures:
        print(f"slot order: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    if missed:
        verdict += f", {len(missed)} listed miss{'es' if len(missed) > 1 else ''}"
    print(f"slot order: {len(args.logs)} runs, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
