#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one placement.

Each net's pins and routed statements are compared as sets of normalised
statements, special nets (the supply grid) included. The nets that differ
must all be on the planned list, and their count is written for the
sign-off's bound on rerouted nets.
"""
import argparse
import re
import sys


def read_nets(path):
    nets, section, current, text = {}, None, None, []
    for line in open(path):
        stripped = line.strip()
        if re.match(r"^(SPECIALNETS|NETS) \d+", stripped):
            section = stripped.split()[0]
            continue
        if stripped in ("END SPECIALNETS", "END NETS"):
            section = None
            continue
        if section is None:
            continue
        if stripped.startswith("- "):
            current = (section, stripped.split()[1].replace("\\", ""))
            text = [stripped[2 + len(stripped.split()[1]):]]
            nets[current] = text
        else:
            text.append(stripped)
    result = {}
    for key, parts in nets.items():
        joined = " ".join(parts).rstrip(";")
        statements = re.split(r"\s+(?=\+ |NEW )", joined)
        result[key] = frozenset(statement.strip() for statement in statements if statement.strip())
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--planned", required=True, help="edit script whose eco_changed_nets are planned")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    planned = set()
    for line in open(args.planned):
        match = re.match(r"set eco_(changed|removed)_nets \{(.*)\}$", line.strip())
        if match:
            planned |= set(re.findall(r"\{([^}]*)\}", match.group(2)))
    if not planned:
        sys.exit("route_diff: no planned nets in the edit script")

    old, new = read_nets(args.old), read_nets(args.new)
    differ = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
    unplanned = [key for key in differ if key[0] == "SPECIALNETS" or key[1] not in planned]
    lines = [f"nets compared {len(set(old) | set(new))}"]
    lines += [f"differs {section} {name}{'' if (section, name) not in unplanned else ' UNPLANNED'}"
              for section, name in differ]
    lines.append(f"nets_rerouted {len(differ)} planned {len(planned)} unplanned {len(unplanned)}")
    lines.append("result FAIL" if unplanned else "result PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    sys.exit(1 if unplanned else 0)


if __name__ == "__main__":
    main()
