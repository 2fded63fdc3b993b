#!/usr/bin/env python3
"""Copy the release sources to a folder and apply the revision's patches.

The copy holds rtl/, tb/ and design.json. The patches apply with paths from
the project's root (a/rtl/..., b/rtl/...). The copied design.json names the
copy's files, and sources.sha256 lists every design and bench file of the
copy with its sha256, which the synthesis check compares with the netlist's
own stamp.
"""
import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit("copy_sources: --out must be a folder below the project's root")

    # COPY
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(root / "rtl", out / "rtl")
    shutil.copytree(root / "tb", out / "tb")
    shutil.copy2(root / "design.json", out / "design.json")

    # PATCHES
    for patch in args.patch:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
             "-i", str(root / patch)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"copy_sources: {patch} does not apply")
        if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            sys.exit(f"copy_sources: {patch} left rejects")

    # DESIGN FILE
    # Paths in the copy's design.json count from the project's root.
    design = json.loads((out / "design.json").read_text())

    def moved(name):
        if name.startswith(("rtl/", "tb/")) or name in ("rtl", "tb"):
            return f"{out.as_posix()}/{name}"
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"].get("inc", [])]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # STAMP
    listed = design["files"] + design["bench"]["files"]
    listed += sorted(path.as_posix() for path in (out / "tb").glob("*.svh"))
    missing = [name for name in listed if not (root / name).is_file()]
    if missing:
        sys.exit(f"copy_sources: the copy lacks {' '.join(missing)}")
    with open(out / "sources.sha256", "w") as stamp:
        for name in listed:
            stamp.write(f"{sha256(root / name)}  {name}\n")
    print(f"copy_sources: {len(listed)} files in {out}")


if __name__ == "__main__":
    main()
