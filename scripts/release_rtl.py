#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], check=True, capture_output=True, text=True).stdout


# RELEASE RTL
# A release's RTL is its rtl/ with the patches of its eco/ applied in name
# order, as make builds the design's RTL. Releases before 1.3 have no eco/.
def build(commit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    paths = [path for path in ("rtl", "eco") if git("ls-tree", "--name-only", commit, path).strip()]
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, *paths], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    patches = sorted((folder / "eco").glob("*.patch"))
    for patch in patches:
        command = ["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch.resolve())]
        status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if status.returncode != 0:
            print(status.stdout, end="", file=sys.stderr)
            print(f"release rtl: eco/{patch.name} of {commit} does not apply to its rtl/", file=sys.stderr)
            return 1
        print(f"release rtl: eco/{patch.name} of {commit} applied")
    count = f"{len(patches)} patch" if len(patches) == 1 else f"{len(patches)} patches"
    print(f"release rtl: {folder}/rtl is rtl/ of {commit} with {count} of its eco/")
    return 0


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


def release_text(folder, file):
    # The design's files lie in build/eco/rtl, the release's in its rtl/.
    path = folder / "rtl" / Path(file).name
    return path.read_text() if path.is_file() else None


def differing(folder, files):
    return [file for file in files if (ROOT / file).read_text() != release_text(folder, file)]


def changed(folder, files):
    # A package that changed changes every module that reads it, so those
    # modules count as changed too.
    diff = [file for file in differing(folder, files) if release_text(folder, file) is not None]
    texts = modules(files)
    units = {Path(file).stem for file in diff if Path(file).stem in texts}
    for file in diff:
        text = (ROOT / file).read_text()
        for package in re.findall(r"^\s*package\s+(\w+)\s*;", text, re.M):
            units |= {name for name, body in texts.items() if re.search(r"\b%s::" % package, body)}
    return sorted(units)


def kept(folder, files, open_modules):
    touched = {Path(file).stem for file in differing(folder, files)}
    units = set(changed(folder, files))
    return sorted(name for name in modules(files) if name not in touched | units | set(open_modules))


def main():
    parser = argparse.ArgumentParser(description="The RTL of a release, and the modules of the RTL by what changed since.")
    parser.add_argument("commit")
    parser.add_argument("what", choices=["build", "changed", "kept", "files"],
                        help="build the release's RTL, list the modules changed since the release or those "
                             "unchanged, or the release's RTL files within its folder")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the release's RTL")
    parser.add_argument("--open", action="append", default=[], metavar="MODULE",
                        help="a module never kept as a box")
    args = parser.parse_args()

    if args.what == "build":
        return build(args.commit, args.dir)

    if not (args.dir / "rtl").is_dir():
        print(f"release rtl: no {args.dir}/rtl, build it first", file=sys.stderr)
        return 1
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if args.what == "changed":
        names = changed(args.dir, files)
    elif args.what == "kept":
        names = kept(args.dir, files, args.open)
    else:
        names = ["rtl/" + Path(file).name for file in json.loads(git("show", f"{args.commit}:design.json"))["files"]]
    print(" ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
