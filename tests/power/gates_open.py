#!/usr/bin/env python3
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*" + GATE_CELL + r"\s+(\\\S+|[A-Za-z_]\w*)\s+\((.*?)\);", re.S | re.M)
GATE_PIN = re.compile(r"\.GATE\(([^()]*)\)")


def gate_names(text):
    return [match.group(1).lstrip("\\") for match in INSTANCE.finditer(text)]


def main():
    parser = argparse.ArgumentParser(description="tie high the enable of every clock gate that the reference lacks")
    parser.add_argument("netlist")
    parser.add_argument("reference", help="netlist whose clock gates stay as they are")
    parser.add_argument("output")
    parser.add_argument("--keep", action="append", default=[], help="pattern of new gates to leave as they are")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist_file:
        text = netlist_file.read()
    with open(arguments.reference) as reference_file:
        kept = set(gate_names(reference_file.read()))
    if not kept:
        sys.exit(f"FAIL {arguments.reference} has no clock gate")

    # TIE THE NEW GATES
    keep = [re.compile(pattern) for pattern in arguments.keep]
    opened = []
    left = []
    pieces = []
    position = 0
    for match in INSTANCE.finditer(text):
        name = match.group(1).lstrip("\\")
        if name in kept:
            continue
        if any(pattern.search(name) for pattern in keep):
            left.append(name)
            continue
        body, count = GATE_PIN.subn(".GATE(1'b1)", match.group(2))
        if count != 1:
            sys.exit(f"FAIL {name} has {count} GATE pins")
        start, end = match.span(2)
        pieces += [text[position:start], body]
        position = end
        opened.append(name)
    pieces.append(text[position:])
    missing = kept - set(gate_names(text))
    if missing:
        sys.exit(f"FAIL {len(missing)} clock gates of the reference are not in the netlist "
                 f"(first {sorted(missing)[0]})")
    if not opened:
        sys.exit("FAIL the netlist has no clock gate that the reference lacks")
    unmatched = [pattern.pattern for pattern in keep if not any(pattern.search(name) for name in left)]
    if unmatched:
        sys.exit(f"FAIL no new gate matches {unmatched[0]}")

    with open(arguments.output, "w") as output:
        output.write("".join(pieces))
    with open(arguments.report, "w") as report:
        report.write(f"gates of the reference {len(kept)}\ngates open {len(opened)}\nnew gates left {len(left)}\n")
        report.writelines(f"open {name}\n" for name in sorted(opened))
        report.writelines(f"left {name}\n" for name in sorted(left))
    print(f"gates open: {len(opened)} of {len(opened) + len(left) + len(kept)}, new gates left as they are: "
          f"{len(left)}, written to {arguments.output}")


if __name__ == "__main__":
    main()
