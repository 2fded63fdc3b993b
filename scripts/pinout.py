#!/usr/bin/env python3
"""Write the bond pad table of the integration notes from the final DEF."""
import argparse
import re
import sys

SIDES = ("west", "north", "east", "south")
SWAPPED = {"W", "E", "FW", "FE"}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

# Offset of a point in a pin's own frame after the pin's orientation
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pinout: {message}")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pad_order(settings_path):
    with open(settings_path) as settings:
        text = settings.read()
    order = {}
    for side in SIDES:
        match = re.search(r"^set pads_%s \{([^}]*)\}" % side, text, re.MULTILINE)
        if not match:
            fail(f"{settings_path}: no pads_{side}")
        order[side] = match.group(1).split()
    corner = re.search(r"^set corner_cell (\S+)", text, re.MULTILINE)
    if not corner:
        fail(f"{settings_path}: no corner_cell")
    return order, corner.group(1)


def statements(lines):
    """Yield the tokens of each statement of a DEF section, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:1] == ["END"] and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    fail("DEF ends inside a section")


def read_def(path):
    units = None
    die = None
    components = {}
    connections = {}
    ports = {}
    with open(path) as design:
        lines = iter(design)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "COMPONENTS":
                for tokens in statements(lines):
                    if tokens[0] != "-":
                        fail(f"unparsed component: {' '.join(tokens[:6])}")
                    name, master = tokens[1], tokens[2]
                    placed = [index for index, word in enumerate(tokens) if word in ("FIXED", "PLACED")]
                    if placed:
                        at = placed[0]
                        components[name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                    else:
                        components[name] = (master, None, None, None)
            elif words[0] in ("NETS", "SPECIALNETS"):
                for tokens in statements(lines):
                    net = tokens[1]
                    index = 2
                    while index + 3 < len(tokens) and tokens[index] == "(":
                        connections.setdefault(tokens[index + 1], set()).add(net)
                        index += 4
            elif words[0] == "PINS":
                for tokens in statements(lines):
                    read_pin(tokens, ports)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, die, components, connections, ports


def read_pin(tokens, ports):
    if "NET" not in tokens:
        fail(f"pin without a net: {' '.join(tokens[:6])}")
    net = tokens[tokens.index("NET") + 1]
    rectangle = None
    for index, word in enumerate(tokens):
        if word == "LAYER":
            rectangle = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
        elif word in ("FIXED", "PLACED"):
            if rectangle is None:
                fail(f"pin {tokens[1]} is placed without a shape")
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            middle_x = (rectangle[0] + rectangle[2]) // 2
            middle_y = (rectangle[1] + rectangle[3]) // 2
            offset_x, offset_y = TURN[orient](middle_x, middle_y)
            ports.setdefault(net, []).append((x + offset_x, y + offset_y))
            rectangle = None


def microns(value, units):
    # Two decimals hold every coordinate on a 10 nm grid; anything finer is an error here.
    if (value * 100) % units:
        fail(f"{value} DEF units is off the 10 nm grid")
    return f"{value / units:.2f}"


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()
             for row in [header] + rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="final DEF of the chip")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the bond pad macro")
    parser.add_argument("--settings", required=True, help="layout settings with the pad order of each side")
    parser.add_argument("--bondpad", default="bondpad_70x70", help="bond pad macro")
    parser.add_argument("--out", required=True, help="RST table to write")
    parser.add_argument("--target", default="pinout", help="make target named in the table's header")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    if arguments.bondpad not in sizes:
        fail(f"no SIZE of {arguments.bondpad} in {', '.join(arguments.lef)}")
    width, height = sizes[arguments.bondpad]
    order, corner_cell = read_pad_order(arguments.settings)
    units, die, components, connections, ports = read_def(arguments.design)
    errors = []

    # BOND PADS
    pads = {side: [] for side in SIDES}
    for name, (master, x, y, orient) in sorted(components.items()):
        if not name.startswith("IO_BOND_"):
            continue
        if master != arguments.bondpad:
            errors.append(f"{name} is a {master}, not a {arguments.bondpad}")
            continue
        if x is None:
            errors.append(f"{name} is not placed")
            continue
        cell_name = name[len("IO_BOND_"):]
        if cell_name not in components:
            errors.append(f"{name} has no pad cell {cell_name}")
            continue
        named_side = re.match(r"[ug]_pad_(west|north|east|south)_", cell_name.replace("\\", ""))
        if not named_side:
            errors.append(f"pad cell {cell_name} names no side")
            continue
        nets = connections.get(name, set())
        if len(nets) != 1:
            errors.append(f"{name} is on nets {sorted(nets) or 'none'}, not on one")
            continue
        net = nets.pop()

        box_width, box_height = (height, width) if orient in SWAPPED else (width, height)
        centre_x = x + round(box_width * units / 2)
        centre_y = y + round(box_height * units / 2)
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                     "south": centre_y - die[1], "north": die[3] - centre_y}
        side = min(distances, key=distances.get)
        if side != named_side.group(1):
            errors.append(f"{name} lies on the {side} side, its pad cell names the {named_side.group(1)}")
        if (centre_x, centre_y) not in ports.get(net, []):
            errors.append(f"{name} ({centre_x} {centre_y}) is on no port of net {net}")
        pads[side].append((net, centre_x, centre_y, components[cell_name][0]))

    # ORDER ALONG EACH SIDE
    for side in SIDES:
        along = 2 if side in ("west", "east") else 1
        pads[side].sort(key=lambda pad: pad[along])
        found = [pad[0] for pad in pads[side]]
        if found != order[side]:
            errors.append(f"{side}: pads {' '.join(found)}, the settings give {' '.join(order[side])}")

    # CORNERS
    corners = [(x, y) for master, x, y, _ in components.values() if master == corner_cell]
    quadrants = {(2 * x > die[2], 2 * y > die[3]) for x, y in corners if x is not None}
    if len(corners) != 4 or len(quadrants) != 4:
        errors.append(f"{len(corners)} {corner_cell} cells in {len(quadrants)} corners of the die, 4 expected")

    if errors:
        for error in errors:
            print(f"pinout: {error}", file=sys.stderr)
        sys.exit(1)

    # PAD NUMBERS
    # Pads are numbered clockwise from the south end of the west side.
    ring = pads["west"] + pads["north"] + list(reversed(pads["east"])) + list(reversed(pads["south"]))
    sides = [side for side in SIDES for _ in pads[side]]
    rows = []
    for number, ((net, x, y, cell), side) in enumerate(zip(ring, sides), 1):
        shown = net if net in SUPPLIES else f"``{net}``"
        rows.append((str(number), shown, side, microns(x, units), microns(y, units), f"``{cell}``"))

    # SUPPLY PADS
    supply_rows = []
    for supply in ("VDD", "VSS", "IOVDD", "IOVSS"):
        numbers = [row[0] for row in rows if row[1] == supply]
        if not numbers:
            fail(f"no {supply} pad")
        supply_rows.append((supply, str(len(numbers)), ", ".join(numbers)))

    # TABLES
    with open(arguments.out, "w") as table:
        table.write(f".. Generated by scripts/pinout.py from the final DEF (make {arguments.target}). Do not edit.\n\n")
        table.write(".. table:: Bond pads, centres in the die's coordinates\n\n")
        table.write(simple_table(("pad", "name", "side", "x (um)", "y (um)", "pad cell"), rows))
        table.write("\n.. table:: Supply pads\n\n")
        table.write(simple_table(("supply", "pads", "pad numbers"), supply_rows))

    counts = ", ".join(f"{side} {len(pads[side])}" for side in SIDES)
    print(f"pinout: {len(ring)} bond pads ({counts}), {len(corners)} corner cells, written to {arguments.out}")


if __name__ == "__main__":
    main()
