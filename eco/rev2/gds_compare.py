#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_digest import gds_digests, read_gds  # noqa: E402


def kit_layer_names(properties_path):
    # Names such as Metal2.filler, from the kit's layer properties
    names = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        name, source = entry.find("name"), entry.find("source")
        if name is None or source is None or not name.text or not source.text:
            continue
        layer, _, datatype = source.text.strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.text.strip()
    if not names:
        raise ValueError(f"no layer names in {properties_path}")
    return names


def allowed_layers(allow, names):
    # An entry names one purpose (Metal2.pin) or every purpose of a layer (Metal2)
    allowed = set()
    for entry in allow:
        matched = {layer for layer, name in names.items() if name == entry or name.split(".")[0] == entry}
        if not matched:
            raise ValueError(f"--allow {entry}: no such layer in the kit's layer properties")
        allowed |= matched
    return allowed


def main():
    kit_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                  "sg13g2.lyp")
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the release")
    parser.add_argument("after", help="GDS of the revision")
    parser.add_argument("--allow", nargs="+", default=None,
                        help="kit layer names that may differ (Metal2 or Metal2.pin); any other difference fails")
    parser.add_argument("--layer-properties", default=kit_properties, help="the kit's KLayout layer properties")
    parser.add_argument("--report", help="mask list written here as well")
    args = parser.parse_args()

    start = time.time()
    names = kit_layer_names(args.layer_properties)
    allowed = allowed_layers(args.allow, names) if args.allow is not None else None
    before = gds_digests(read_gds(args.before))
    after = gds_digests(read_gds(args.after))

    # MASK LIST
    lines = [f"mask list of {args.after} against {args.before}", "",
             f"{'layer':24s} {'gds':8s} {'before':>10s} {'after':>10s}  note"]
    differing = []
    refused = []
    for layer in sorted(set(before) | set(after)):
        old_digest, old_count = before.get(layer, (None, 0))
        new_digest, new_count = after.get(layer, (None, 0))
        if old_digest == new_digest:
            continue
        name = names.get(layer, "(not in the kit)")
        note = ""
        if allowed is not None:
            note = "allowed" if layer in allowed else "NOT ALLOWED"
        gds = f"{layer[0]}/{layer[1]}"
        lines.append(f"{name:24s} {gds:8s} {old_count:>10d} {new_count:>10d}  {note}".rstrip())
        differing.append(layer)
        if allowed is not None and layer not in allowed:
            refused.append(f"{name} ({layer[0]}/{layer[1]})")
    if not differing:
        lines.append("(no layer differs)")
    lines.append("")
    lines.append(f"{len(differing)} of {len(set(before) | set(after))} layers differ, "
                 f"{len(set(before) | set(after)) - len(differing)} are the same")
    if refused:
        lines.append(f"result FAIL layers outside the allowed list differ: {', '.join(refused)}")
    elif allowed is not None:
        lines.append("result PASS only allowed layers differ")
    else:
        lines.append("result LISTED no allowed list given")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    print(f"compared in {time.time() - start:.0f} s")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"result FAIL {error}")
        sys.exit(1)
