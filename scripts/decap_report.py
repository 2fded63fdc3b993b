#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

from ir_map import EMPTY, colour, write_png, write_text

SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
ROTATED = {"E", "W", "FE", "FW"}
SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
REGION_NAMES = ["receive strip", "cube column", "north of cubes", "monitor corner",
                "middle strip", "state column", "south of state"]
OUTLINE = (235, 235, 235)


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


# LEF
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        skipping = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            try:
                if skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                elif macro is None and site is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif keyword == "MACRO":
                        macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    elif keyword == "SITE" and ";" not in words:
                        site = {"name": words[1], "size": None}
                elif site is not None:
                    if keyword == "SIZE":
                        site["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "END" and words[1:2] == [site["name"]]:
                        sites[site["name"]] = site["size"]
                        site = None
                elif pin is not None:
                    if keyword == "DIRECTION":
                        pin["direction"] = " ".join(words[1:words.index(";")])
                    elif keyword == "USE":
                        pin["use"] = words[1]
                    elif keyword == "END" and words[1:2] == [pin["name"]]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                elif keyword == "CLASS":
                    macro["class"] = " ".join(words[1:words.index(";")])
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif keyword == "END" and words[1:2] == [macro["name"]]:
                    macros[macro["name"]] = macro
                    macro = None
            except (IndexError, ValueError):
                raise Fault(f"{path}:{number}: cannot parse '{line.strip()}'")
        if macro is not None or site is not None:
            raise Fault(f"{path}: ends inside a MACRO or SITE")
    return macros, sites


# DEF
def read_def(path):
    design = None
    units = None
    rows = []
    components = []
    declared = None
    net_count = None
    ended = False
    statement = ""
    in_components = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if in_components:
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                in_components = False
                continue
            statement += " " + line
            while ";" in statement:
                text, statement = statement.split(";", 1)
                components.append(parse_component(text, path, number))
            continue
        try:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "across": int(words[7]), "up": int(words[9]),
                             "step_x": int(words[11]), "step_y": int(words[12])})
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            elif words[0] == "NETS":
                net_count = int(words[1])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
        except (IndexError, ValueError):
            raise Fault(f"{path}:{number}: cannot parse '{line.strip()}'")
    if statement.strip() or in_components:
        raise Fault(f"{path}: COMPONENTS section is not closed")
    if None in (design, units, declared, net_count) or not rows or not ended:
        raise Fault(f"{path}: no DESIGN, UNITS, ROW, COMPONENTS, NETS or END DESIGN statement")
    if declared != len(components):
        raise Fault(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return {"design": design, "units": units, "rows": rows, "components": components, "nets": net_count}


def parse_component(text, path, number):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise Fault(f"{path}:{number}: cannot parse component '{text.strip()[:80]}'")
    component = {"name": words[1], "master": words[2], "at": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                component["at"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            except (IndexError, ValueError):
                raise Fault(f"{path}:{number}: cannot parse placement of {words[1]}")
    return component


# SPEF
def read_spef(path):
    unit = None
    design = None
    names = {}
    total = 0.0
    nets = 0
    opened = 0
    closed = 0
    skipped = []
    in_map = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("*"):
            continue
        words = line.split()
        try:
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*C_UNIT":
                scale = SPEF_UNITS.get(words[2].upper())
                if scale is None:
                    raise Fault(f"{path}:{number}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
            elif words[0] == "*END":
                closed += 1
            elif words[0] == "*D_NET":
                in_map = False
                opened += 1
                if unit is None:
                    raise Fault(f"{path}:{number}: *D_NET before *C_UNIT")
                name = names.get(words[1], words[1])
                if name in SUPPLY_NETS:
                    skipped.append(name)
                    continue
                total += float(words[2]) * unit
                nets += 1
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                in_map = False
        except (IndexError, ValueError):
            raise Fault(f"{path}:{number}: cannot parse '{line.strip()}'")
    if unit is None or nets == 0:
        raise Fault(f"{path}: no *C_UNIT header or no *D_NET")
    if closed != opened:
        raise Fault(f"{path}: {opened} *D_NET but {closed} *END, the file is cut short")
    return {"design": design, "pf": total, "nets": nets, "skipped": skipped}


# CELL LIBRARY
def read_subcircuits(path):
    ports = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].lower() == ".subckt":
            ports[words[1]] = words[2:]
    if not ports:
        raise Fault(f"{path}: no .subckt found")
    return ports


def measure(masters, macros, subcircuits, work, args):
    deck_path = os.path.join(work, "rest_capacitance.sp")
    log_path = os.path.join(work, "rest_capacitance.log")

    lines = ["* supply capacitance of each cell at rest, inputs at VSS",
             f".lib {args.models} {args.corner}",
             f".include {args.spice}",
             f".temp {args.temp}"]
    for index, master in enumerate(masters):
        nodes = []
        for port in subcircuits[master]:
            pin = macros[master]["pins"].get(port)
            if pin is None:
                raise Fault(f"{master}: subcircuit port {port} is not a pin in the LEF")
            if pin["use"] == "POWER":
                nodes.append(f"supply{index}")
            elif pin["use"] == "GROUND" or pin["direction"] == "INPUT":
                nodes.append("0")
            else:
                nodes.append(f"open{index}_{port}")
        lines.append(f"Vsupply{index} supply{index} 0 DC {args.vdd} AC 1")
        lines.append(f"Xcell{index} {' '.join(nodes)} {master}")

    lines.append(".control")
    lines += [f"pre_osdi {path}" for path in args.osdi]
    lines.append(f"ac lin 1 {args.frequency} {args.frequency}")
    for index in range(len(masters)):
        lines.append(f"let cap{index} = -imag(i(Vsupply{index})) / (2 * pi * {args.frequency})")
        lines.append(f"print cap{index}")
    lines += [".endc", ".end"]
    with open(deck_path, "w") as deck:
        deck.write("\n".join(lines) + "\n")

    try:
        run = subprocess.run([args.ngspice, "-b", deck_path], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except FileNotFoundError:
        raise Fault(f"{args.ngspice} not found")
    except subprocess.TimeoutExpired:
        raise Fault(f"ngspice ran past {args.timeout} s on {deck_path}")
    output = run.stdout + run.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if run.returncode != 0:
        raise Fault(f"ngspice exited with {run.returncode}, see {log_path}")
    complaints = [line for line in output.splitlines() if re.search(r"error|warning", line, re.I)]
    if complaints:
        raise Fault(f"ngspice: {complaints[0].strip()} ({len(complaints)} such lines in {log_path})")

    values = {}
    for line in output.splitlines():
        found = re.match(r"^cap(\d+)\s*=\s*(\S+)", line.strip())
        if found:
            values[int(found.group(1))] = float(found.group(2)) * 1e15
    result = {}
    for index, master in enumerate(masters):
        value = values.get(index)
        if value is None or not math.isfinite(value) or value <= 0:
            raise Fault(f"ngspice gave no positive capacitance for {master}, see {log_path}")
        result[master] = value
    return result


# GEOMETRY
def box_of(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlap(box, other):
    dx = min(box[2], other[2]) - max(box[0], other[0])
    dy = min(box[3], other[3]) - max(box[1], other[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def row_boxes(layout, sites):
    boxes = []
    units = layout["units"]
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise Fault(f"site {row['site']} of the rows is in none of the LEFs")
        width, height = sites[row["site"]]
        x = row["x"] / units
        y = row["y"] / units
        boxes.append((x, y, x + (row["across"] - 1) * row["step_x"] / units + width,
                      y + (row["up"] - 1) * row["step_y"] / units + height))
    return boxes


# The regions are those of the placement's density report, where the receive
# strip and the region north of the cubes share the corner west of the cube
# column, so the regions add up to more than the core.
def regions_of(core, cube, state):
    x1, y1, x2, y2 = core
    return dict(zip(REGION_NAMES, [
        (x1, cube[1], cube[0], y2),
        cube,
        (x1, cube[3], cube[2], y2),
        (x1, y1, cube[2], cube[1]),
        (cube[2], y1, state[0], y2),
        (state[0], state[1], x2, y2),
        (state[0], y1, x2, state[1])]))


# MAP
def draw_map(path, title, core, macro_boxes, rows, decaps, bin_size, width):
    columns = max(1, math.ceil((core[2] - core[0]) / bin_size))
    lines = max(1, math.ceil((core[3] - core[1]) / bin_size))
    row_area = np.zeros((lines, columns))
    decap_ff = np.zeros((lines, columns))
    for box in rows:
        for c in range(int((box[0] - core[0]) // bin_size), min(columns, math.ceil((box[2] - core[0]) / bin_size))):
            for r in range(int((box[1] - core[1]) // bin_size), min(lines, math.ceil((box[3] - core[1]) / bin_size))):
                cell = (core[0] + c * bin_size, core[1] + r * bin_size,
                        core[0] + (c + 1) * bin_size, core[1] + (r + 1) * bin_size)
                row_area[r, c] += overlap(box, cell)
    for box, femtofarads in decaps:
        c = min(columns - 1, int(((box[0] + box[2]) / 2 - core[0]) // bin_size))
        r = min(lines - 1, int(((box[1] + box[3]) / 2 - core[1]) // bin_size))
        decap_ff[r, c] += femtofarads
    density = np.divide(decap_ff, row_area, out=np.zeros_like(decap_ff), where=row_area > 0)
    top = density.max()

    legend = max(12, width // 40)
    text_size = max(1, width // 400)
    line_height = 9 * text_size
    head = 3 * line_height
    map_width = width - 3 * legend - 8 * 6 * text_size
    scale = map_width / (core[2] - core[0])
    map_height = int(round((core[3] - core[1]) * scale))
    image = np.zeros((head + map_height + line_height, width, 3), dtype=np.uint8)

    def column_of(x):
        return min(map_width, int(round((x - core[0]) * scale)))

    def line_of(y):
        return head + map_height - min(map_height, int(round((y - core[1]) * scale)))

    for r in range(lines):
        for c in range(columns):
            shade = colour(density[r, c] / top if top > 0 else 0.0) if row_area[r, c] > 0 else EMPTY
            x = core[0] + c * bin_size
            y = core[1] + r * bin_size
            image[line_of(y + bin_size):line_of(y), column_of(x):column_of(x + bin_size)] = shade

    for box in macro_boxes + [core]:
        left = column_of(box[0])
        right = column_of(box[2]) - 1
        upper = line_of(box[3])
        lower = line_of(box[1]) - 1
        image[upper:lower + 1, left:left + 2] = OUTLINE
        image[upper:lower + 1, right - 1:right + 1] = OUTLINE
        image[upper:upper + 2, left:right + 1] = OUTLINE
        image[lower - 1:lower + 1, left:right + 1] = OUTLINE

    left = map_width + legend
    for line in range(map_height):
        image[head + line, left:left + legend] = colour(1.0 - line / max(1, map_height - 1))
    write_text(image, f"{top:.3f}", left + legend + 4, head, text_size)
    write_text(image, "0", left + legend + 4, head + map_height - 7 * text_size, text_size)
    write_text(image, f"DECAP FF/UM2 OF ROW AREA, {bin_size:g} UM BINS", 4, 4, text_size)
    write_text(image, title, 4, 4 + line_height, text_size)
    write_png(path, image)
    return top


def main():
    kit = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="tech, cell, SRAM and other LEFs of the layout")
    parser.add_argument("--target-pf", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", help="folder for the ngspice deck and log")
    parser.add_argument("--spice", default=f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    parser.add_argument("--models", default=f"{kit}/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib")
    # The NQS model is loaded too, only so that the RF cards of the model
    # library parse without a warning and any warning left can fail the run.
    parser.add_argument("--osdi", nargs="+", default=[f"{kit}/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi",
                                                      f"{kit}/ihp-sg13g2/libs.tech/ngspice/osdi/psp103_nqs.osdi"])
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--temp", type=float, default=27.0)
    parser.add_argument("--frequency", type=float, default=1e6)
    parser.add_argument("--decap-cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--cube-cell", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--state-cell", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--bin", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    for path in (args.report, args.png, args.cells):
        if os.path.exists(path):
            os.remove(path)
    try:
        passed = report(args)
    except Fault as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(1)
    sys.exit(0 if passed else 1)


def report(args):
    for path in [args.spice, args.models] + args.osdi:
        if not os.path.isfile(path):
            raise Fault(f"missing file {path}")

    macros, sites = read_lefs(args.lef)
    layout = read_def(args.def_file)
    wires = read_spef(args.spef)
    if wires["design"] != layout["design"]:
        raise Fault(f"SPEF design {wires['design']} is not the DEF design {layout['design']}")
    subcircuits = read_subcircuits(args.spice)
    units = layout["units"]

    # MASTERS BY KIND
    counts = {}
    for component in layout["components"]:
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    logic = []
    fills = set()
    left_out = []
    for master in sorted(counts):
        kind = macros.get(master, {}).get("class")
        if master in args.decap_cells:
            continue
        if kind is None:
            if master in subcircuits:
                raise Fault(f"{master} has a subcircuit but is in none of the LEFs")
            left_out.append((master, counts[master], "in none of the LEFs"))
        elif kind == "CORE SPACER":
            fills.add(master)
            left_out.append((master, counts[master], "fill"))
        elif kind.startswith("CORE") and kind != "CORE ANTENNACELL":
            if master not in subcircuits:
                raise Fault(f"{master} has no subcircuit in {args.spice}")
            logic.append(master)
        else:
            left_out.append((master, counts[master], f"CLASS {kind}"))
    for master in args.decap_cells:
        if macros.get(master, {}).get("size") is None or master not in subcircuits:
            raise Fault(f"decap cell {master} missing from the LEFs or {args.spice}")

    # REST CAPACITANCE
    work = os.path.abspath(args.work) if args.work else tempfile.mkdtemp(prefix="decap_")
    os.makedirs(work, exist_ok=True)
    measured = measure(args.decap_cells + logic, macros, subcircuits, work, args)
    if not args.work:
        shutil.rmtree(work)
    cells_pf = sum(counts[m] * measured[m] for m in logic) / 1000.0

    # CORE AND REGIONS
    rows = row_boxes(layout, sites)
    core = union(rows)
    boxes = {}
    for component in layout["components"]:
        master = component["master"]
        kind = macros.get(master, {}).get("class", "")
        if master in (args.cube_cell, args.state_cell) or kind.startswith("CORE"):
            if component["at"] is None:
                raise Fault(f"{component['name']} ({master}) is not placed")
            if macros.get(master, {}).get("size") is None:
                raise Fault(f"{master} has no SIZE in the LEFs given")
            boxes.setdefault(master, []).append(box_of(component, macros, units))
    for master in (args.cube_cell, args.state_cell):
        if master not in boxes:
            raise Fault(f"no {master} in the DEF, so the regions are undefined")
    regions = regions_of(core, union(boxes[args.cube_cell]), union(boxes[args.state_cell]))
    regions["core"] = core

    # Before the fill stage the gaps hold no cells, so the free area is taken
    # as the rows less the logic and antenna cells. With fill in place that
    # is the fill and decap area.
    region_figures = {name: {"decap_ff": 0.0, "decap_um2": 0.0, "free_um2": 0.0, "rows_um2": 0.0}
                      for name in regions}
    for name, region in regions.items():
        figures = region_figures[name]
        figures["rows_um2"] = sum(overlap(box, region) for box in rows)
        figures["free_um2"] = figures["rows_um2"]
        for master, placed in boxes.items():
            if master in (args.cube_cell, args.state_cell) or master in fills:
                continue
            cell_area = math.prod(macros[master]["size"])
            for box in placed:
                part = overlap(box, region)
                if master in args.decap_cells:
                    figures["decap_um2"] += part
                    figures["decap_ff"] += part / cell_area * measured[master]
                else:
                    figures["free_um2"] -= part

    decap_count = {m: len(boxes.get(m, [])) for m in args.decap_cells}
    decap_pf = sum(decap_count[m] * measured[m] for m in args.decap_cells) / 1000.0
    decap_um2 = sum(decap_count[m] * math.prod(macros[m]["size"]) for m in args.decap_cells)
    free_um2 = region_figures["core"]["free_um2"]

    # MAP
    decaps = [(box, measured[m]) for m in args.decap_cells for box in boxes.get(m, [])]
    macro_boxes = boxes[args.cube_cell] + boxes[args.state_cell]
    title = f"{os.path.basename(args.def_file)}  {decap_pf:.1f} PF"
    peak = draw_map(args.png, title, core, macro_boxes, rows, decaps, args.bin, args.width)

    # CHECK
    low = args.target_pf * (1 - args.tolerance)
    high = args.target_pf * (1 + args.tolerance)
    passed = low <= decap_pf <= high
    verdict = "PASS" if passed else "FAIL"

    # REPORT
    out = [f"def {args.def_file}",
           f"spef {args.spef}",
           f"design {layout['design']}",
           f"corner {args.corner}",
           f"supply_v {args.vdd:g}",
           f"temperature_c {args.temp:g}",
           f"frequency_hz {args.frequency:g}",
           f"core_um {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}"]
    out += [f"cap_{m}_ff {measured[m]:.2f}" for m in args.decap_cells]
    out += [f"cells_pf {cells_pf:.1f}",
            f"cells_masters {len(logic)}",
            f"cells_instances {sum(counts[m] for m in logic)}",
            f"wire_pf {wires['pf']:.1f}",
            f"wire_nets {wires['nets']}",
            f"def_nets {layout['nets']}",
            f"wire_supply_nets_skipped {len(wires['skipped'])}",
            f"decap_pf {decap_pf:.2f}",
            f"cells_and_decap_pf {cells_pf + decap_pf:.1f}",
            f"decap_area_um2 {decap_um2:.1f}",
            f"free_area_um2 {free_um2:.1f}",
            f"decap_share_of_free {decap_um2 / free_um2 if free_um2 else 0.0:.3f}",
            f"decap_peak_ff_per_um2 {peak:.3f}",
            f"target_pf {args.target_pf:g} tolerance {args.tolerance:g} window {low:.2f} {high:.2f}",
            f"result {verdict} decap {decap_pf:.2f} pF",
            "",
            f"{'decap':<18} {'count':>8} {'fF_each':>9} {'area_um2':>11} {'pF':>9}"]
    for master in args.decap_cells:
        out.append(f"{master:<18} {decap_count[master]:>8} {measured[master]:>9.2f} "
                   f"{decap_count[master] * math.prod(macros[master]['size']):>11.1f} "
                   f"{decap_count[master] * measured[master] / 1000.0:>9.2f}")
    out += ["", f"{'region':<16} {'decap_pF':>9} {'decap_um2':>11} {'free_um2':>11} {'rows_um2':>11} {'share':>7}"]
    for name, figures in region_figures.items():
        share = figures["decap_um2"] / figures["free_um2"] if figures["free_um2"] else 0.0
        out.append(f"{name:<16} {figures['decap_ff'] / 1000.0:>9.2f} {figures['decap_um2']:>11.1f} "
                   f"{figures['free_um2']:>11.1f} {figures['rows_um2']:>11.1f} {share:>7.3f}")
    out += ["", f"{'left out':<32} {'count':>7}  reason"]
    out += [f"{master:<32} {count:>7}  {reason}" for master, count, reason in left_out]
    with open(args.report, "w") as text:
        text.write("\n".join(out) + "\n")

    with open(args.cells, "w") as table:
        table.write("master,count,fF_each,pF_total\n")
        for master in logic:
            table.write(f"{master},{counts[master]},{measured[master]:.3f},"
                        f"{counts[master] * measured[master] / 1000.0:.4f}\n")

    print("\n".join(out[:out.index("")]))
    return passed


if __name__ == "__main__":
    main()
