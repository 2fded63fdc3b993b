import argparse
import json
import pathlib
import re
import sys


def added_gates(patch_text):
    gates = {}
    current = None
    for line in patch_text.splitlines():
        header = re.match(r"^\+\+\+ b/rtl/(\S+)", line)
        if header:
            current = header.group(1)
            continue
        instance = re.match(r"^\+\s*clock_gate\s+(\w+)\s*\(", line)
        if instance and current:
            gates.setdefault(current, []).append(instance.group(1))
    return gates


# A file in which the patch adds a clock gate must be one of the files that
# a unit of units.json compares, with that unit's miter present.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--units", required=True)
    args = parser.parse_args()

    gates = added_gates(pathlib.Path(args.patch).read_text())
    units = json.loads(pathlib.Path(args.units).read_text())
    folder = pathlib.Path(args.units).parent
    if not gates:
        sys.exit("gates_covered: the patch adds no clock gate, which the level must")

    missing = []
    for name, instances in sorted(gates.items()):
        owners = [unit for unit, entry in units.items()
                  if name in entry["files"][1:] and (folder / f"{unit}_miter.sv").is_file()]
        print(f"{name}: {' '.join(instances)} compared in {' '.join(owners) or 'no unit'}")
        if not owners:
            missing.append(name)
    if missing:
        sys.exit(f"gates_covered: no unit compares {' '.join(missing)}")
    print(f"gates_covered: {sum(len(v) for v in gates.values())} added gates in {len(gates)} files, all compared")


if __name__ == "__main__":
    main()
