#!/usr/bin/env python3
"""Give every net that the change did not route again its release 1.1 wires.

The route session leaves those nets without wires, so their entries in the
NETS section are taken from release 1.1's DEF, with their connections
checked to be the same. Changed and new nets keep the route session's wires.
"""
import argparse
import re
import sys


def net_entries(lines):
    entries, section, name = {}, False, None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS \d+", stripped):
            section = True
            continue
        if stripped == "END NETS":
            section = False
            name = None
            continue
        if section and stripped.startswith("- "):
            name = stripped.split()[1]
            entries[name] = [index, index]
        if section and name:
            entries[name][1] = index
    return entries


def connections(text):
    joined = " ".join(line.strip() for line in text)
    head = re.split(r"\s\+ ", joined)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--planned", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    planned = set()
    for line in open(args.planned):
        match = re.match(r"set eco_(changed|removed)_nets \{(.*)\}$", line.strip())
        if match:
            planned |= set(re.findall(r"\{([^}]*)\}", match.group(2)))

    old = open(args.old).read().split("\n")
    routed = open(args.routed).read().split("\n")
    old_entries, routed_entries = net_entries(old), net_entries(routed)
    replace, faults = {}, []
    for name, (start, end) in routed_entries.items():
        plain = name.replace("\\", "")
        if plain in planned or plain.startswith("eco_rev2_"):
            continue
        if name not in old_entries:
            faults.append(f"{plain} is not in release 1.1")
            continue
        old_start, old_end = old_entries[name]
        text = old[old_start:old_end + 1]
        if connections(text) != connections(routed[start:end + 1]):
            faults.append(f"{plain} has other pins than in release 1.1")
            continue
        replace[start] = (end, text)
    if faults:
        sys.exit("splice_def: " + "; ".join(faults[:20]))

    out, index = [], 0
    while index < len(routed):
        if index in replace:
            end, text = replace[index]
            out += text
            index = end + 1
        else:
            out.append(routed[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice_def: {len(replace)} nets take release 1.1's wires, "
          f"{len(routed_entries) - len(replace)} the route session's")


if __name__ == "__main__":
    main()
