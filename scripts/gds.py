import os
import re
import sys

import pya

# The SRAM layouts hold empty bit-cell placeholders, and the process monitor
# is a black box whose abstract stands in for it.
EMPTY_ALLOWED = re.compile(
    r"^(RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
    r"|POWER_ramtap|TAP|TAP_LR)|process_monitor)$")


def main(def_path, gds_path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    # The SRAM masters: the release's, or a level's own (GDS_SRAMS, names
    # with spaces between them).
    srams = os.environ.get("GDS_SRAMS", "").split() or [
        "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

    lef_files = [
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(platform, "lef", "bondpad_70x70.lef"),
        os.path.abspath(os.environ["MONITOR_LEF"]),
    ] + [os.path.join(refs, "sg13g2_sram", "lef", name + ".lef") for name in srams]
    gds_files = [
        os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(refs, "sg13g2_io", "gds", "sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
    ] + [os.path.join(refs, "sg13g2_sram", "gds", name + ".gds") for name in srams]

    # DESIGN
    # LEF macros come in as abstracts, with pins on the drawing layers and
    # obstructions on their own datatype.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"design {top.name}: {layout.cells()} cells after the DEF")

    # Every shape that the DEF brought, in the top cell and its vias, must lie
    # on a layer of the map: a layer left out of it would be streamed under a
    # number of the reader's choice.
    mapped = set()
    with open(map_file) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#"):
                mapped.add((int(words[2]), int(words[3])))
    stray = set()
    for cell in [top] + [layout.cell(index) for index in top.each_child_cell()]:
        if cell is top or cell.name.startswith("VIA"):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if not cell.shapes(index).is_empty() and (info.layer, info.datatype) not in mapped:
                    stray.add(str(info))
    if stray:
        print("DEF shapes on layers outside the map: " + " ".join(sorted(stray)))
        return 1

    # CELL LAYOUTS
    # Each kit layout replaces the abstract of the same name.
    for path in gds_files:
        cells = pya.LoadLayoutOptions()
        cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, cells)
        print(f"read {path}")

    # Library cells that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # CHECK
    # Every cell that the design places must have a layout of its own.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        print("cells without a layout: " + " ".join(sorted(empty)))
        return 1

    layout.write(gds_path)
    print(f"wrote {gds_path}: {len(list(top.called_cells()))} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
