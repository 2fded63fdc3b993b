#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one scan flop's scan enable is tied high."""
import argparse
import re
import sys

from skip_scan_flop import chain_order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("index", type=int, help="position of the flop, from the scan input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    order = chain_order(arguments.chains, arguments.chain)
    if not 0 < arguments.index < len(order):
        sys.exit(f"chain {arguments.chain} has {len(order)} flops, position {arguments.index} has no scan input "
                 "from the chain")
    flop = order[arguments.index]

    with open(arguments.netlist) as netlist_file:
        text = netlist_file.read()

    pattern = r"^\s*\w+\s+" + re.escape("\\" + flop) + r"\s+\((.*?)\);"
    found = list(re.finditer(pattern, text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {flop} in {arguments.netlist}")
    body = found[0].group(1)
    new_body, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b1)", body)
    if count != 1:
        sys.exit(f"{flop} has {count} SCE pins")

    start, end = found[0].span(1)
    with open(arguments.output, "w") as output:
        output.write(text[:start] + new_body + text[end:])
    print(f"chain {arguments.chain} position {arguments.index}: {flop} has SCE tied to 1")


if __name__ == "__main__":
    main()
