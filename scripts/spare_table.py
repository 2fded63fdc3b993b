#!/usr/bin/env python3
"""Write the spare-cell tables from the final DEF and check the spare groups."""
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

from pinout import simple_table

SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9]+)_(\d+)$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
SWAPPED = {"W", "E", "FW", "FE"}
MAP_GATE = re.compile(r"gate (\S+) (\S+) at (-?[0-9.]+) (-?[0-9.]+) farthest pin [0-9.]+ um")
MAP_COUNT = re.compile(r"spares used (\d+);")
PATCH_SECTION = re.compile(r"# ([A-Z][A-Z0-9 ]*[A-Z0-9])")


class ParseError(Exception):
    pass


def read_settings(paths):
    # A level's own settings file comes after the release's and overrides it.
    values = {}
    for path in paths:
        with open(path) as settings:
            text = settings.read()
        for name in ("macro_halo", "monitor_margin", "cube_cell", "state_cell", "monitor_cell"):
            match = re.search(r"^set %s (\S+)" % name, text, re.MULTILINE)
            if match:
                values[name] = match.group(1)
    for name in ("macro_halo", "monitor_margin", "cube_cell", "state_cell", "monitor_cell"):
        if name not in values:
            raise ParseError(f"{', '.join(paths)}: no {name}")
    for name in ("macro_halo", "monitor_margin"):
        values[name] = float(values[name])
    return values


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            pin = None
            site = None
            skip_until = None
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if skip_until is not None:
                    if words == ["END", skip_until]:
                        skip_until = None
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS":
                    skip_until = keyword
                elif keyword == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif keyword == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif keyword == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
                elif macro is not None and keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro is not None and pin is not None and keyword in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][keyword.lower()] = words[1]
                elif macro is not None and pin is None and keyword == "CLASS":
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise ParseError(f"{path}:{number}: unparsed SIZE") from None
                    if macro is not None and pin is None:
                        masters[macro]["size"] = size
                    elif site is not None:
                        sites[site] = size
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise ParseError(f"LEF macro {name} has no SIZE or CLASS")
    return masters, sites


# ECO MAP AND PATCH
def read_map(path):
    gates = []
    count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if words[:1] == ["gate"]:
                match = MAP_GATE.fullmatch(line.strip())
                if not match:
                    raise ParseError(f"{path}:{number}: unparsed gate line")
                gates.append({"name": match.group(1), "instance": match.group(2),
                              "place": (float(match.group(3)), float(match.group(4)))})
            elif words[:2] == ["spares", "used"]:
                match = MAP_COUNT.match(line.strip())
                if not match:
                    raise ParseError(f"{path}:{number}: unparsed count of spares")
                count = int(match.group(1))
    if not gates:
        raise ParseError(f"{path}: no gate lines")
    if count is None:
        raise ParseError(f"{path}: no count of spares used")
    return gates, count


def read_patch(path):
    gates = {}
    section = None
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            match = PATCH_SECTION.fullmatch(line.strip())
            if match:
                section = match.group(1)
                continue
            words = line.split()
            if words[:1] != ["gate"]:
                continue
            if len(words) < 4 or not words[3].isdigit():
                raise ParseError(f"{path}:{number}: unparsed gate line")
            if section is None:
                raise ParseError(f"{path}:{number}: gate {words[1]} stands before the first section")
            if words[1] in gates:
                raise ParseError(f"{path}:{number}: gate {words[1]} twice")
            gates[words[1]] = {"section": section, "kind": words[2], "group": int(words[3])}
    if not gates:
        raise ParseError(f"{path}: no gate lines")
    return gates


# DEF
def read_def(path):
    units = None
    rows = []
    components = {}
    nets = {}
    section = None
    tokens = []
    net = None
    in_connections = False

    with open(path) as design:
        for number, line in enumerate(design, 1):
            if section == "NETS" and net is not None and not in_connections:
                stripped = line.rstrip()
                if stripped.endswith(";"):
                    net = None
                continue

            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words == ["END", section]:
                if tokens or net is not None:
                    raise ParseError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                tokens.extend(words)
                if tokens[-1] == ";":
                    read_component(tokens[:-1], components, path, number)
                    tokens = []
                continue

            # Connections stand before the net's first property, routing after it.
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise ParseError(f"{path}:{number}: unparsed net line {line.strip()[:60]}")
                net = words[1].replace("\\", "")
                if net in nets:
                    raise ParseError(f"{path}:{number}: net {net} twice")
                nets[net] = []
                in_connections = True
                words = words[2:]
            index = 0
            while index < len(words):
                word = words[index]
                if word == ";":
                    net = None
                    in_connections = False
                    break
                if word == "+":
                    in_connections = False
                    if words[-1] == ";":
                        net = None
                    break
                if word != "(" or index + 2 >= len(words):
                    raise ParseError(f"{path}:{number}: unparsed connection in net {net}")
                nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 3
                while index < len(words) and words[index] != ")":
                    index += 1
                index += 1

    if units is None:
        raise ParseError(f"{path}: no UNITS")
    if section is not None:
        raise ParseError(f"{path}: ends inside {section}")
    if not rows or not components or not nets:
        raise ParseError(f"{path}: no ROW, COMPONENTS or NETS")
    return units, rows, components, nets


def read_component(tokens, components, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: unparsed component {' '.join(tokens[:4])}")
    name = tokens[1].replace("\\", "")
    place = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ParseError(f"{path}:{number}: unparsed placement of {name}")
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    components[name] = (tokens[2], place)


# GEOMETRY
def box_of(place, size, units):
    x, y, orient = place
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def row_extent(rows, sites, units):
    boxes = []
    for words in rows:
        try:
            site, x, y = words[2], int(words[3]), int(words[4])
            across, up = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
        except (IndexError, ValueError):
            raise ParseError(f"unparsed row {' '.join(words[:3])}") from None
        if site not in sites:
            raise ParseError(f"row site {site} is in no LEF")
        width, height = round(sites[site][0] * units), round(sites[site][1] * units)
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return bounding(boxes)


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or parts[0] != "u_core":
        return None
    lane = re.fullmatch(r"g_lane\[(\d+)\]", parts[1])
    if lane:
        return f"lane {lane.group(1)}"
    if parts[1].startswith("u_"):
        return parts[1][2:]
    return None


def nearest(point, centres):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in centres)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="final DEF of the chip")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of the standard cells, the SRAMs and the monitor")
    parser.add_argument("--settings", action="append",
                        help="layout settings with the halo, the monitor margin and the macro names; a later file "
                             "overrides an earlier one (default flow/settings.tcl)")
    parser.add_argument("--distance", type=float, required=True, help="reach of a group centre (um)")
    parser.add_argument("--max-fanout", type=int, default=8,
                        help="fanout limit of a tie net, the kit's default_max_fanout")
    parser.add_argument("--out", required=True, help="RST tables to write")
    parser.add_argument("--used", help="spare map of a metal-only ECO, whose gate lines name the spares used")
    parser.add_argument("--patch", help="patch spec of that ECO, whose capitalised comments name the changes")
    arguments = parser.parse_args()
    if arguments.patch and not arguments.used:
        parser.error("--patch needs --used")

    try:
        settings = read_settings(arguments.settings or
                                 [str(Path(__file__).resolve().parents[1] / "flow" / "settings.tcl")])
        masters, sites = read_lefs(arguments.lef)
        units, rows, components, nets = read_def(arguments.design)
        core = row_extent(rows, sites, units)
        if arguments.used:
            map_gates, map_count = read_map(arguments.used)
        if arguments.patch:
            patch_gates = read_patch(arguments.patch)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL parse {error}")
        sys.exit(1)

    results = []

    def report(name, faults, summary):
        if faults:
            shown = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
            results.append(f"FAIL {name} {len(faults)} faults: {shown}")
        else:
            results.append(f"PASS {name} {summary}")

    # CELLS
    # Masters outside the given LEFs are accepted only outside the core,
    # where the pad ring stands.
    unknown = Counter()
    unplaced = []
    spares = {}
    cells = {}
    macros = []
    monitors = []
    for name, (master_name, place) in components.items():
        spare = name.startswith("spare_")
        master = masters.get(master_name)
        if master is None:
            if spare or place is None or inside(place[:2], core):
                unknown[master_name] += 1
            continue
        if place is None:
            if spare or master["class"].startswith("CORE") or master["class"] == "BLOCK":
                unplaced.append(name)
            continue
        box = box_of(place, master["size"], units)
        if master_name == settings["monitor_cell"]:
            monitors.append(box)
        elif master["class"] == "BLOCK":
            macros.append((master_name, box))
        if spare:
            spares[name] = (master_name, box)
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cells[name] = (master_name, box)
    if unknown or unplaced:
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
            print(f"FAIL parse masters in no LEF: {listed}")
        if unplaced:
            print(f"FAIL parse unplaced cells: {', '.join(sorted(unplaced)[:5])}")
        sys.exit(1)

    # GROUPS
    groups = {}
    faults = []
    for name, (master_name, _) in spares.items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"{name} is not named spare_NN_kind_i")
            continue
        group = groups.setdefault(match.group(1), {"cells": [], "mix": Counter()})
        group["cells"].append(name)
        group["mix"][master_name] += 1
    if not groups:
        faults.append("no spare groups")
    else:
        mixes = Counter(tuple(sorted(group["mix"].items())) for group in groups.values())
        common = dict(mixes.most_common(1)[0][0])
        for number, group in sorted(groups.items()):
            if dict(group["mix"]) != common:
                changes = sorted(set(common) | set(group["mix"]))
                shown = ", ".join(f"{group['mix'][master]} {master} for {common.get(master, 0)}"
                                  for master in changes if group["mix"][master] != common.get(master, 0))
                faults.append(f"group {number} differs ({shown})")
        if TIE_LOW not in common:
            faults.append(f"the groups have no {TIE_LOW}")
    report("groups", faults, f"{len(groups)} groups of {sum(common.values()) if groups else 0} cells")
    if not groups:
        for name in ("keepout", "tied", "isolated", "distance"):
            results.append(f"FAIL {name} not run, no spare groups")
        print("\n".join(results))
        sys.exit(1)

    centres = {}
    for number, group in groups.items():
        points = [centre_of(spares[name][1]) for name in group["cells"]]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    group_of = {name: number for number, group in groups.items() for name in group["cells"]}

    # KEEP-OUT
    faults = []
    halo = round(settings["macro_halo"] * units)
    margin = round(settings["monitor_margin"] * units)
    keepouts = [grown(box, halo) for _, box in macros] + [grown(box, margin) for box in monitors]
    if not monitors:
        faults.append(f"no {settings['monitor_cell']} in the DEF")
    for name, (_, box) in sorted(spares.items()):
        if any(overlaps(box, keepout) for keepout in keepouts):
            faults.append(f"{name} at ({box[0] / units:.2f}, {box[1] / units:.2f})")
    report("keepout", faults, f"{len(spares)} spare cells clear of {len(macros)} macro halos "
           f"({settings['macro_halo']:g} um) and the monitor keep-out ({settings['monitor_margin']:g} um)")

    # TIE NETS
    faults = []
    spare_nets = {}
    pins_on_nets = {}
    for net, connections in nets.items():
        if net.startswith("spare_") or any(instance in spares for instance, _ in connections):
            spare_nets[net] = connections
        for instance, pin in connections:
            if instance in spares:
                if (instance, pin) in pins_on_nets:
                    faults.append(f"{instance}/{pin} is on nets {pins_on_nets[(instance, pin)]} and {net}")
                pins_on_nets[(instance, pin)] = net

    def direction(instance, pin):
        master = masters[spares[instance][0]]
        if pin not in master["pins"]:
            raise ParseError(f"{instance} has no pin {pin}")
        return master["pins"][pin]["direction"]

    tie_group = {}
    for net, connections in spare_nets.items():
        for instance, _ in connections:
            if instance in spares and spares[instance][0] == TIE_LOW:
                tie_group[net] = group_of.get(instance)

    # USED SPARES
    # A spare counts as used when its output is on a net or an input is on a
    # net other than a tie net. A tie cell counts as used when its net
    # reaches a cell other than a spare.
    used = set()
    if arguments.used:
        for name, (master_name, _) in spares.items():
            for pin, info in masters[master_name]["pins"].items():
                net = pins_on_nets.get((name, pin))
                if net is None or info["use"] in ("POWER", "GROUND"):
                    continue
                if master_name == TIE_LOW:
                    if any(instance not in spares for instance, _ in nets[net]):
                        used.add(name)
                elif info["direction"] == "OUTPUT" or net not in tie_group:
                    used.add(name)

    tie_nets = 0
    try:
        for name, (master_name, _) in sorted(spares.items()):
            if master_name == TIE_LOW or name in used:
                continue
            for pin, info in sorted(masters[master_name]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] is None:
                    raise ParseError(f"{master_name} pin {pin} has no DIRECTION")
                net = pins_on_nets.get((name, pin))
                if info["direction"] == "OUTPUT" or master_name == TIE_HIGH:
                    if net is not None:
                        faults.append(f"output {name}/{pin} is on net {net}")
                    continue
                if net is None:
                    faults.append(f"input {name}/{pin} is open")
                    continue
                drivers = [(instance, driven) for instance, driven in spare_nets[net]
                           if instance in spares and direction(instance, driven) == "OUTPUT"]
                if len(drivers) != 1 or spares[drivers[0][0]][0] != TIE_LOW:
                    faults.append(f"input {name}/{pin} on net {net} is driven by "
                                  f"{' '.join('/'.join(driver) for driver in drivers) or 'nothing'}")
                elif group_of.get(drivers[0][0]) != group_of.get(name):
                    faults.append(f"input {name}/{pin} is tied from another group by {drivers[0][0]}")
        for net, connections in sorted(spare_nets.items()):
            if any(instance in spares and spares[instance][0] == TIE_LOW for instance, _ in connections):
                tie_nets += 1
                if len(connections) - 1 > arguments.max_fanout:
                    faults.append(f"tie net {net} fans out to {len(connections) - 1} pins")
    except ParseError as error:
        faults.append(str(error))
    if arguments.used:
        report("tied", faults, f"every unused spare input on a tie net of its own group, {tie_nets} tie nets "
               f"of at most {arguments.max_fanout} loads, no unused spare output on a net")
    else:
        report("tied", faults, f"every spare input on a tie net of its own group, {tie_nets} tie nets of at most "
               f"{arguments.max_fanout} loads, no spare output on a net")

    if arguments.used:
        check_used(spares, used, group_of, masters, components, nets, pins_on_nets, tie_group,
                   map_gates, map_count, patch_gates if arguments.patch else None, units, report)

    # ISOLATION
    # Once spares are used, only the nets that reach an unused spare are held
    # to spare pins.
    faults = []
    if arguments.used:
        spare_nets = {net: connections for net, connections in spare_nets.items()
                      if any(instance in spares and instance not in used for instance, _ in connections)}
    for net, connections in sorted(spare_nets.items()):
        strangers = [f"{instance}/{pin}" for instance, pin in connections if instance not in spares]
        if strangers:
            faults.append(f"net {net} reaches {' '.join(strangers[:3])}")
    report("isolated", faults, f"{len(spare_nets)} spare nets reach spare pins only")

    # DISTANCE
    # The reach of the spares left is measured from the groups that still
    # hold a gate or flop.
    if arguments.used:
        left_groups = {group_of[name] for name, (master, _) in spares.items()
                       if name not in used and name in group_of and master not in (TIE_LOW, TIE_HIGH)}
        points = [centre for number, centre in centres.items() if number in left_groups]
    else:
        points = list(centres.values())
    reach = arguments.distance * units
    units_far = {}
    farthest_cell = None
    for name, (_, box) in cells.items():
        distance = nearest(centre_of(box), points)
        if farthest_cell is None or distance > farthest_cell[1]:
            farthest_cell = (name, distance)
        unit = unit_of(name)
        if unit is None:
            continue
        entry = units_far.setdefault(unit, [0, None, -1.0])
        entry[0] += 1
        if distance > entry[2]:
            entry[1], entry[2] = name, distance
    faults = [f"{unit} {name} at {distance / units:.1f} um" for unit, (_, name, distance)
              in sorted(units_far.items()) if distance > reach]
    if not units_far:
        faults.append("no named cells of any unit")
    worst = max(units_far.values(), key=lambda entry: entry[2]) if units_far else [0, None, 0.0]
    if arguments.used:
        report("distance", faults, f"{len(units_far)} units, farthest named cell {worst[1]} at "
               f"{worst[2] / units:.1f} um from the {len(points)} groups with gates left "
               f"(limit {arguments.distance:g} um)")
    else:
        report("distance", faults, f"{len(units_far)} units, farthest named cell {worst[1]} at "
               f"{worst[2] / units:.1f} um (limit {arguments.distance:g} um)")

    # REACH BY CELL
    # A cell type used up in some groups can leave named cells beyond the
    # reach. That is a figure of the spares left, not a fault.
    reach_left = {}
    if arguments.used:
        named = [(name, centre_of(box)) for name, (_, box) in cells.items() if unit_of(name) is not None]
        for master_name in sorted({master for master, _ in spares.values()}):
            holders = {group_of[name] for name, (master, _) in spares.items()
                       if master == master_name and name not in used and name in group_of}
            holder_points = [centres[number] for number in holders]
            farthest = (None, math.inf)
            if holder_points:
                farthest = max(((name, nearest(centre, holder_points)) for name, centre in named),
                               key=lambda entry: entry[1], default=(None, 0.0))
            reach_left[master_name] = (len(holders), farthest[0], farthest[1])
            if farthest[1] > reach:
                shown = "no group" if farthest[0] is None else f"{farthest[0]} at {farthest[1] / units:.1f} um"
                results.append(f"FIGURE reach {master_name} left in {len(holders)} groups, "
                               f"farthest named cell {shown} (limit {arguments.distance:g} um)")

    # REGIONS
    cube_boxes = [box for master, box in macros if master == settings["cube_cell"]]
    state_boxes = [box for master, box in macros if master == settings["state_cell"]]
    if not cube_boxes or not state_boxes:
        results.append("FAIL regions no cube or state banks in the DEF")
        print("\n".join(results))
        sys.exit(1)
    cube = bounding(cube_boxes)
    state = bounding(state_boxes)
    regions = [
        ("receive strip", (core[0], cube[1], cube[0], core[3])),
        ("cube column", cube),
        ("north of cubes", (core[0], cube[3], cube[2], core[3])),
        ("monitor corner", (core[0], core[1], cube[2], cube[1])),
        ("middle strip", (cube[2], core[1], state[0], core[3])),
        ("state column", (state[0], state[1], core[2], core[3])),
        ("south of state", (state[0], core[1], core[2], state[1]))]
    in_region = {region: [] for region, _ in regions}
    # The receive strip and the area north of the cubes overlap, as in the
    # placement's density report, so a centre goes to the first that holds it.
    for number, centre in sorted(centres.items()):
        found = next((region for region, box in regions if inside(centre, box)), None)
        if found is None:
            results.append(f"FAIL regions group {number} lies in no region")
        else:
            in_region[found].append(number)

    # TABLES
    group_count = len(groups)
    mix = Counter(spares[name][0] for name in spares)
    logic = [name for name, (master, _) in cells.items() if masters[master]["class"] != "CORE ANTENNACELL"]
    logic += list(spares)
    logic_area = 0.0
    for name in logic:
        width, height = masters[(cells.get(name) or spares[name])[0]]["size"]
        logic_area += width * height
    cell_rows = []
    spare_area = 0.0
    for master_name, count in sorted(mix.items()):
        width, height = masters[master_name]["size"]
        spare_area += count * width * height
        cell_rows.append((f"``{master_name}``", str(count), f"{count / group_count:g}",
                          f"{count * width * height:.1f}"))
    cell_rows.append(("total", str(len(spares)), f"{len(spares) / group_count:g}", f"{spare_area:.1f}"))
    region_rows = [(region, str(len(numbers)), ", ".join(numbers) or "none")
                   for region, numbers in in_region.items()]
    unit_rows = [(unit, str(count), f"{distance / units:.1f}")
                 for unit, (count, _, distance) in sorted(units_far.items())]

    with open(arguments.out, "w") as table:
        if arguments.used:
            table.write("The tables below are generated by ``scripts/spare_table.py`` from the final DEF "
                        "of the metal-only change and its spare map.\n\n")
        else:
            table.write("The tables below are generated by ``scripts/spare_table.py`` from the final DEF "
                        "(``make spares``).\n\n")
        table.write(f".. table:: Spare cells in {group_count} groups\n\n")
        table.write(simple_table(("cell", "count", "per group", "area (um2)"), cell_rows))
        table.write(f"\nThe spares are {len(spares)} of the {len(logic)} placed logic cells "
                    f"({100 * len(spares) / len(logic):.2f}%) and {spare_area:.0f} of their "
                    f"{logic_area:.0f} um2 ({100 * spare_area / logic_area:.2f}%). Fill, decap and antenna "
                    f"cells are not counted.\n\n")
        table.write(".. table:: Spare groups by region of the core\n\n")
        table.write(simple_table(("region", "groups", "group numbers"), region_rows))
        table.write(f"\n.. table:: Farthest named cell of each unit from its nearest group centre "
                    f"(limit {arguments.distance:g} um)\n\n")
        table.write(simple_table(("unit", "named cells", "farthest (um)"), unit_rows))
        table.write(f"\nThe farthest standard cell from any group centre is ``{farthest_cell[0]}`` "
                    f"at {farthest_cell[1] / units:.1f} um.\n")
        if arguments.used:
            region_of = {number: region for region, numbers in in_region.items() for number in numbers}
            write_used_tables(table, arguments, spares, used, groups, group_of, region_of, map_gates,
                              patch_gates if arguments.patch else None, reach_left, units)

    print("\n".join(results))
    print(f"spare_table: {group_count} groups, {len(spares)} spare cells, written to {arguments.out}")
    if any(line.startswith("FAIL") for line in results):
        sys.exit(1)


def check_used(spares, used, group_of, masters, components, nets, pins_on_nets, tie_group,
               map_gates, map_count, patch_gates, units, report):
    def role(instance, pin):
        if instance == "PIN":
            return None
        master = masters.get(components[instance][0]) if instance in components else None
        if master is None:
            return None
        if pin not in master["pins"]:
            raise ParseError(f"{instance} has no pin {pin}")
        return master["pins"][pin]["direction"]

    # MAP AGAINST DEF
    faults = []
    mapped = Counter(gate["instance"] for gate in map_gates)
    for instance, count in sorted(mapped.items()):
        if count > 1:
            faults.append(f"the map names {instance} {count} times")
    for gate in map_gates:
        instance = gate["instance"]
        if instance not in spares:
            faults.append(f"the map names {instance} for {gate['name']}, which is no spare in the DEF")
            continue
        if instance not in used:
            faults.append(f"the map names {instance} for {gate['name']}, which the DEF shows unused")
        box = spares[instance][1]
        place = (box[0] / units, box[1] / units)
        if any(abs(mapped_value - value) > 0.005 for mapped_value, value in zip(gate["place"], place)):
            faults.append(f"the map places {instance} at ({gate['place'][0]:.3f}, {gate['place'][1]:.3f}), "
                          f"the DEF at ({place[0]:.3f}, {place[1]:.3f})")
    for instance in sorted(used - set(mapped)):
        faults.append(f"{instance} is used in the DEF but not in the map")
    if map_count != len(map_gates):
        faults.append(f"the map counts {map_count} spares used and lists {len(map_gates)}")
    if patch_gates is not None:
        for gate in map_gates:
            spec = patch_gates.get(gate["name"])
            match = SPARE_NAME.fullmatch(gate["instance"])
            if spec is None:
                faults.append(f"gate {gate['name']} is not in the patch spec")
            elif match and (match.group(2), int(match.group(1))) != (spec["kind"], spec["group"]):
                faults.append(f"gate {gate['name']} asks for {spec['kind']} in group {spec['group']:02d}, "
                              f"the map gives {gate['instance']}")
        for name in sorted(set(patch_gates) - {gate["name"] for gate in map_gates}):
            faults.append(f"gate {name} of the patch spec is not in the map")
    source = "the map and the patch spec" if patch_gates is not None else "the map"
    report("map", faults, f"{len(used)} spares used in the DEF, in {len({group_of.get(name) for name in used})} "
           f"groups, exactly those of {source}")

    # CONNECTIONS OF USED SPARES
    # A used spare may keep an input on its own tie net, as a multiplexer
    # keeps A0 low.
    faults = []
    try:
        for name in sorted(used):
            master_name = spares[name][0]
            driven = 0
            for pin, info in sorted(masters[master_name]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pins_on_nets.get((name, pin))
                others = [] if net is None else [connection for connection in nets[net]
                                                  if connection != (name, pin)]
                if info["direction"] == "OUTPUT":
                    if net is None:
                        continue
                    driven += 1
                    if not any(role(*connection) in ("INPUT", "INOUT", None) for connection in others):
                        faults.append(f"output {name}/{pin} on net {net} has no load")
                    rivals = [connection for connection in others if role(*connection) == "OUTPUT"]
                    if rivals:
                        faults.append(f"output {name}/{pin} on net {net} meets "
                                      f"{' '.join('/'.join(rival) for rival in rivals[:3])}")
                    continue
                if net is None:
                    faults.append(f"input {name}/{pin} is open")
                elif tie_group.get(net, group_of.get(name)) != group_of.get(name):
                    faults.append(f"input {name}/{pin} is on tie net {net} of group {tie_group[net]}")
                elif not any(role(*connection) in ("OUTPUT", "INOUT", None) for connection in others):
                    faults.append(f"input {name}/{pin} on net {net} has no driver")
            if driven == 0:
                faults.append(f"{name} drives no net")
    except ParseError as error:
        faults.append(str(error))
    report("used", faults, f"{len(used)} used spares with every input driven and off other groups' tie nets "
           f"and every output loaded")


def write_used_tables(table, arguments, spares, used, groups, group_of, region_of, map_gates, patch_gates,
                      reach_left, units):
    by_instance = {gate["instance"]: gate for gate in map_gates}
    order = {gate["instance"]: index for index, gate in enumerate(map_gates)}
    change = patch_gates is not None

    # USED
    rows = []
    for name in sorted(used, key=lambda name: (order.get(name, len(order)), name)):
        master_name, box = spares[name]
        function = by_instance[name]["name"] if name in by_instance else None
        row = (group_of.get(name, "?"), f"``{name}``", f"``{master_name}``",
               f"``{function}``" if function else "not in the map",
               f"{box[0] / units:.2f}", f"{box[1] / units:.2f}")
        if change:
            row = (patch_gates[function]["section"] if function in patch_gates else "none",) + row
        rows.append(row)
    header = ("group", "instance", "cell", "function", "x (um)", "y (um)")
    if change:
        header = ("change",) + header
    table.write("\n.. table:: Spares used by the metal-only change\n\n")
    table.write(simple_table(header, rows))

    # LEFT BY CELL
    rows = []
    placed = Counter(master for master, _ in spares.values())
    taken = Counter(spares[name][0] for name in used)
    for master_name in sorted(placed):
        holders, _, distance = reach_left[master_name]
        rows.append((f"``{master_name}``", str(placed[master_name]), str(taken[master_name]),
                     str(placed[master_name] - taken[master_name]), str(holders),
                     f"{distance / units:.1f}" if holders else "none left"))
    rows.append(("total", str(len(spares)), str(len(used)), str(len(spares) - len(used)), "", ""))
    table.write("\n.. table:: Spares left by cell, with the farthest named cell from a group that "
                "still holds one\n\n")
    table.write(simple_table(("cell", "placed", "used", "left", "groups", "farthest (um)"), rows))

    # LEFT BY GROUP
    rows = []
    for number in sorted(groups):
        names = groups[number]["cells"]
        taken_here = Counter(spares[name][0].replace("sg13g2_", "") for name in names if name in used)
        listed = ", ".join(f"{count} {master}" if count > 1 else master
                           for master, count in sorted(taken_here.items()))
        rows.append((number, region_of.get(number, "none"), str(len(names) - sum(taken_here.values())),
                     str(sum(taken_here.values())), listed or "none"))
    table.write("\n.. table:: Spares left by group\n\n")
    table.write(simple_table(("group", "region", "left", "used", "cells used"), rows))

    # TOTALS AND REACH
    ties = sum(1 for master, _ in spares.values() if master in (TIE_LOW, TIE_HIGH))
    gates_left = len(spares) - ties - sum(1 for name in used if spares[name][0] not in (TIE_LOW, TIE_HIGH))
    table.write(f"\nThe change uses {len(used)} of the {len(spares)} spare cells, in "
                f"{len({group_of.get(name) for name in used})} groups. {len(spares) - len(used)} are left, "
                f"of which {gates_left} are gates and flops and the rest tie cells.")
    beyond = [(master, entry) for master, entry in sorted(reach_left.items())
              if entry[2] > arguments.distance * units]
    within = max((entry[2] for entry in reach_left.values() if entry[2] <= arguments.distance * units),
                 default=0.0)
    if beyond:
        listed = [f"``{master}`` ({distance / units:.1f} um at ``{name}``)" if name
                  else f"``{master}`` (none left)" for master, (_, name, distance) in beyond]
        listed = listed[0] if len(listed) == 1 else ", ".join(listed[:-1]) + " and " + listed[-1]
        table.write(f" The {arguments.distance:g} um reach is exceeded for {listed}. For the other cell "
                    f"types, every named cell is still within {within / units:.1f} um of a group that holds "
                    f"one.\n")
    else:
        table.write(f" Every named cell is still within {within / units:.1f} um of a group holding each "
                    f"cell type, against the {arguments.distance:g} um reach.\n")


if __name__ == "__main__":
    main()
