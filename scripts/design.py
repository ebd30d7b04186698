#!/usr/bin/env python3
import json
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design.py KEY[.KEY..]")
    path = Path(__file__).resolve().parent.parent / os.environ.get("DESIGN", "design.json")
    value = json.loads(path.read_text())
    for key in sys.argv[1].split("."):
        if isinstance(value, list):
            value = [item.get(key) for item in value if isinstance(item, dict)]
        elif isinstance(value, dict):
            value = value.get(key)
        else:
            value = None
    if value is None:
        return
    if isinstance(value, list):
        for item in value:
            print(json.dumps(item) if not isinstance(item, str) else item)
    else:
        print(value)


if __name__ == "__main__":
    main()
