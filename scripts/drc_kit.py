"""The kit's main DRC deck on a whole GDS with the kit's own cell layouts.

    drc_kit.py GDS OUT [--jobs N] [--timeout S]

The sign-off's DRC takes the kit's cells (standard cells, SRAMs, I/O cells,
bond pads) as black boxes, so a shape of the design that meets a shape
inside such a cell, such as a TopVia2 array drawn over a bond pad that has
cuts of its own, is out of its sight. This check streams nothing itself: it
runs the kit's runner (run_drc.py) on the final GDS as written, with every
table of the main deck, JOBS tables at a time. Density and the kit's extra
rules are left to the sign-off, which runs both on the same die, and so are
the off-grid rules: the kit's SRAM layouts hold Metal1 pin shapes off the
5 nm grid, which the deck reports in the top cell, and the sign-off holds
every shape of the design itself to the grid.

Two kinds of marker are noted and not counted, each with its count:
- a marker that lies within one of the kit's cells, among its own shapes
  (the deck reports it in that cell): the kit's layouts are taken as they
  are, as the sign-off takes them;
- a marker of the recommended exit length rules (Pad.fR_*) in the 10 um
  between a bond pad and the I/O cell that it sits on: the kit's bond pad
  and I/O cell give them wherever they meet, and the sign-off notes them
  the same way.
Every other marker counts: those in the top cell, where the design's
shapes meet the kit's cells, and those in the cells of the design's vias.

Writes OUT/drc_kit.rpt: one line per rule with its markers and first places,
the noted markers, and 'DRC PASS' or 'DRC FAIL'. Exits 1 on any counted
marker, and on a run that did not finish, crashed or left no report.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

import pya

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_DRC = os.path.join(KIT, "libs.tech", "klayout", "tech", "drc")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT_LAYOUTS = [os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
               os.path.join(KIT, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
               os.path.join(PLATFORM, "gds", "bondpad_70x70.gds")] \
    + sorted(glob.glob(os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", "*.gds")))
BOND_PAD = "bondpad_70x70"
EXIT_REACH = 10.0


def kit_cells():
    names = set()
    for path in KIT_LAYOUTS:
        if not os.path.exists(path):
            raise RuntimeError(f"no kit layout {path}")
        layout = pya.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def bond_pad_exits(gds):
    # The band between each bond pad and the I/O cell beside it: the bond
    # pad's outline grown by EXIT_REACH um.
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    cell = layout.cell(BOND_PAD)
    if cell is None:
        return top.name, []
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            boxes.append(instance.dbbox().enlarged(EXIT_REACH, EXIT_REACH))
    return top.name, boxes


def item_boxes(database, item):
    # An item's box in the top cell's frame, once for each placement of the
    # cell that holds it.
    box = pya.DBox()
    for value in item.each_value():
        for kind in ("polygon", "box", "edge_pair", "edge", "path"):
            if getattr(value, f"is_{kind}")():
                box += getattr(value, kind)().bbox()
    return placed(database, database.cell_by_id(item.cell_id()), box)


def placed(database, cell, box):
    references = list(cell.each_reference())
    if not references:
        return [box]
    boxes = []
    for reference in references:
        parent = database.cell_by_id(reference.parent_cell_id)
        boxes += placed(database, parent, box.transformed(reference.trans))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    gds = os.path.abspath(arguments.gds)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for old in glob.glob(os.path.join(out, "*.lyrdb")):
        os.remove(old)

    top, exits = bond_pad_exits(gds)
    command = [sys.executable, os.path.join(KIT_DRC, "run_drc.py"), f"--path={gds}", f"--topcell={top}",
               f"--run_dir={out}", f"--mp={arguments.jobs}", "--density_thr=1", "--no_density",
               "--disable_extra_rules", "--no_offgrid"]
    output_path = os.path.join(out, "run_drc.out")
    problems = []
    with open(output_path, "w") as output:
        try:
            result = subprocess.run(command, cwd=KIT_DRC, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"the kit's runner timed out after {arguments.timeout} s")
    text = open(output_path, errors="replace").read()
    if status not in (None, 0, 1):
        problems.append(f"the kit's runner exited {status}")
    if status == 1 and "Violations were detected" not in text:
        problems.append("the kit's runner exited 1 without its violation summary")
    for needed in ("Total DRC Run time",):
        if needed not in text:
            problems.append(f"no '{needed}' in the runner's output")
    for bad in ("Traceback", "generated an exception"):
        if bad in text:
            problems.append(f"'{bad}' in the runner's output")
    reports = glob.glob(os.path.join(out, f"*_{top}_full.lyrdb")) or glob.glob(os.path.join(out, "*.lyrdb"))
    if not reports:
        problems.append("no report")
    tables = text.count("completed in")
    if tables == 0:
        problems.append("no table completed")

    kit = kit_cells()
    counted = {}
    noted = {}
    in_kit = {}
    for report in reports:
        database = pya.ReportDatabase("")
        database.load(report)
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                rule = category.name()
                cell = database.cell_by_id(item.cell_id()).name()
                if cell != top and re.sub(r"\$\d+$", "", cell) in kit:
                    in_kit[(rule, cell)] = in_kit.get((rule, cell), 0) + 1
                    continue
                for box in item_boxes(database, item):
                    if rule.startswith("Pad.fR") and any(exit_band.contains(box.center()) for exit_band in exits):
                        noted[rule] = noted.get(rule, 0) + 1
                        continue
                    counted.setdefault(rule, []).append(f"({box.center().x:.3f}, {box.center().y:.3f})")

    lines = [f"layout {gds} (top cell {top})", f"deck {os.path.join(KIT_DRC, 'ihp-sg13g2.drc')}: {tables} tables run",
             f"bond pads {len(exits)}"]
    for rule in sorted(counted):
        lines.append(f"marker {rule}: {len(counted[rule])} at {'; '.join(counted[rule][:5])}")
    for rule in sorted(noted):
        lines.append(f"noted {rule}: {noted[rule]} between a bond pad and its I/O cell")
    for rule, cell in sorted(in_kit):
        lines.append(f"noted {rule}: {in_kit[(rule, cell)]} within the kit's cell {cell}")
    for problem in problems:
        lines.append(f"not run: {problem}")
    markers = sum(len(places) for places in counted.values())
    verdict = "DRC PASS" if not counted and not problems else "DRC FAIL"
    lines.append(f"{verdict}: {markers} markers in {len(counted)} rules, "
                 f"{sum(noted.values()) + sum(in_kit.values())} noted, {len(problems)} problems")
    with open(os.path.join(out, "drc_kit.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "DRC PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
