#!/usr/bin/env python3
"""Hold slack of every endpoint on the flow's extraction against another one."""

import argparse
import sys


def read_min(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            if fields[0] == "min":
                slacks[fields[4]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no hold paths")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("own", help="table on the flow's extraction")
    parser.add_argument("other", help="table on sign-off's extraction")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--near", type=float, default=20.0, help="ps of hold slack that counts as near")
    args = parser.parse_args()
    own = read_min(args.own)
    other = read_min(args.other)
    common = sorted(set(own) & set(other))
    if len(common) < 0.99 * max(len(own), len(other)):
        sys.exit(f"extraction gap: only {len(common)} of {len(own)} and {len(other)} endpoints in both tables")
    gaps = sorted((own[end] - other[end], end) for end in common)
    near = [(gap, end) for gap, end in gaps if min(own[end], other[end]) < args.near]
    worst_gap, worst_end = gaps[-1]
    print(f"extraction gap {args.corner}: {len(common)} hold endpoints, flow minus sign-off from "
          f"{gaps[0][0]:.2f} to {worst_gap:.2f} ps, worst at {worst_end}")
    if near:
        gap, end = near[-1]
        print(f"extraction gap {args.corner}: {len(near)} endpoints under {args.near:.0f} ps, worst "
              f"{gap:.2f} ps at {end} (flow {own[end]:.2f}, sign-off {other[end]:.2f})")
    print(f"FIGURE extraction_hold_gap_{args.corner}_ps {worst_gap:.2f}")
    if near:
        print(f"FIGURE extraction_hold_gap_near_{args.corner}_ps {near[-1][0]:.2f}")


if __name__ == "__main__":
    main()
