#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], check=True, capture_output=True, text=True).stdout


def declares_module(text, name):
    return re.search(r"^\s*module\s+(?:automatic\s+|static\s+)?%s\b" % re.escape(name), text, re.M) is not None


def modules(files):
    found = {}
    for file in files:
        path = ROOT / file
        if path.suffix in (".sv", ".v") and path.is_file():
            text = path.read_text()
            if declares_module(text, path.stem):
                found[path.stem] = text
    return found


def release_text(commit, file):
    # A design file under build/eco/rtl is the patched copy of rtl/.
    name = "rtl/" + Path(file).name
    try:
        return git("show", f"{commit}:{name}")
    except subprocess.CalledProcessError:
        return None


def differing(commit, files):
    return [file for file in files if (ROOT / file).read_text() != release_text(commit, file)]


def changed(commit, files):
    # A package that changed changes every module that reads it, so those
    # modules count as changed too.
    diff = [file for file in differing(commit, files) if release_text(commit, file) is not None]
    texts = modules(files)
    units = {Path(file).stem for file in diff if Path(file).stem in texts}
    for file in diff:
        text = (ROOT / file).read_text()
        for package in re.findall(r"^\s*package\s+(\w+)\s*;", text, re.M):
            units |= {name for name, body in texts.items() if re.search(r"\b%s::" % package, body)}
    return sorted(units)


def kept(commit, files, open_modules):
    touched = {Path(file).stem for file in differing(commit, files)}
    units = set(changed(commit, files))
    return sorted(name for name in modules(files) if name not in touched | units | set(open_modules))


def main():
    parser = argparse.ArgumentParser(description="Modules of the RTL by what changed since a release.")
    parser.add_argument("commit")
    parser.add_argument("what", choices=["changed", "kept", "files"],
                        help="modules changed since the release, modules unchanged, or the release's RTL files")
    parser.add_argument("--open", action="append", default=[], metavar="MODULE",
                        help="a module never kept as a box")
    args = parser.parse_args()

    files = json.loads((ROOT / "design.json").read_text())["files"]
    if args.what == "changed":
        names = changed(args.commit, files)
    elif args.what == "kept":
        names = kept(args.commit, files, args.open)
    else:
        names = json.loads(git("show", f"{args.commit}:design.json"))["files"]
    print(" ".join(names))


if __name__ == "__main__":
    main()
