#!/usr/bin/env python3
"""Check that a netlist was synthesized from the patched copy.

The netlist's source stamp lists every file given to synthesis with its
sha256. It passes only when that list is exactly the copy's design files,
with the copy's content.
"""
import argparse
import json
import sys


def read_stamp(path):
    entries = {}
    for line in open(path):
        if line.strip():
            digest, name = line.split(None, 1)
            entries[name.strip()] = digest
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="source stamp written beside the netlist")
    parser.add_argument("--copy", required=True, help="the copy's sources.sha256")
    parser.add_argument("--design", required=True, help="the copy's design.json")
    args = parser.parse_args()

    stamp, copy = read_stamp(args.stamp), read_stamp(args.copy)
    design = json.load(open(args.design))["files"]
    faults = []
    for name in design:
        if name not in stamp:
            faults.append(f"{name} was not synthesized")
        elif stamp[name] != copy.get(name):
            faults.append(f"{name} differs from the copy")
    faults += [f"{name} is not a design file of the copy" for name in stamp if name not in design]
    if faults:
        print("source stamp FAIL: " + "; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
        sys.exit(1)
    print(f"source stamp PASS: {len(design)} design files of the copy")


if __name__ == "__main__":
    main()
