import os
import re
import subprocess
import sys
import time

import pya

# GDS layers: drawing, pin, filler and nofill datatypes of the filled metals
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23
ACTIV, GATPOLY = 1, 5
EDGE_SEAL = (39, 0)
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)

# Layers whose shapes keep the Activ and GatPoly fill away: Activ, GatPoly,
# Cont, nSD, nSD:block, pSD, SalBlock, NWell, nBuLay and PWell:block.
PWELL_BLOCK = (46, 21)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), PWELL_BLOCK]

# Metal fill passes, each a square size, a pitch and an offset of the grid
# in um. The first pattern leaves gaps too narrow for the later ones in open
# areas, so those fill only what the routing leaves between its wires
# (MFil.a1 to MFil.c, with 0.03 um to spare on the spacing rules). Metal2 and
# Metal3 cover the least of the routed core, so their first pattern is the
# denser one; the other metals lie nearer the 60% global limit (Mn.k).
FIRST_PASS = {
    "Metal1": (3.5, 5.0), "Metal2": (4.0, 4.6), "Metal3": (4.0, 5.0), "Metal4": (3.5, 5.0), "Metal5": (3.0, 4.5),
}
LATER_PASSES = [(2.0, 2.45, 0.0), (2.0, 2.45, 1.225), (1.0, 1.45, 0.0), (1.0, 1.45, 0.725)]
METAL_SPACE = 0.45

# TopMetal fill: 5 x 10 um plates at 3.1 um from each other and from drawn
# TopMetal, a little over the 3.0 um rules (TM1Fil.b, TM1Fil.c), as the kit's
# own fill keeps a margin there too.
TOP_PLATE = (5.0, 10.0)
TOP_SPACE = 3.1

# Front-end fill tile of 5 x 5 um: one Activ square under two GatPoly strips
# that cross it with 0.4 um to spare at every end (GFil.j), 0.8 um apart
# within and between tiles (GFil.c). Activ and GatPoly come to about 46% of
# the filled area each; the chip needs 15% of GatPoly (GFil.g) and its cells
# bring about 10%.
TILE_PITCH = 5.0
TILE_ACTIV = [(0.4, 0.4, 3.8, 3.8)]
TILE_POLY = [(0.0, 0.0, 1.4, 4.2), (2.8, 0.0, 4.2, 4.2)]
FRONT_END_CLEARANCE = 1.2
PWELL_BLOCK_CLEARANCE = 1.6

# Cells longer than this (SRAMs, pad cells, bond pads) keep every fill out of
# their outline on each layer that they draw on. Smaller ones (standard cells
# and vias) are taken shape by shape.
BLOCK_SIZE = 40.0
SEAL_CLEARANCE = 10.0

# Fill tiles in grid steps
FILL_TILE = 20


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


def read_def(def_path, masters):
    units = None
    die = None
    placements = []
    component = re.compile(r"\s*- \S+ (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)")
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            else:
                match = component.match(line)
                if match and match.group(1) in masters:
                    placements.append((match.group(1), float(match.group(2)) / units,
                                       float(match.group(3)) / units, match.group(4)))
    if die is None:
        raise RuntimeError(f"no DIEAREA in {def_path}")
    return die, placements


def read_lef_macros(lef_paths, names):
    macros = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1] if words[1] in names else None
                    if macro:
                        macros[macro] = {"size": None, "layers": set()}
                elif macro and words[:1] == ["SIZE"]:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["LAYER"]:
                    macros[macro]["layers"].add(words[1])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return macros


def black_boxes(layout, top, def_path):
    # Cells that the merge left empty stand for blocks without a layout of
    # their own. Their outline comes from the DEF placement and the LEF size
    # (MONITOR_LEF, a list of LEF files with colons between them), and every
    # fill stays out of it on the front end and on each metal that their LEF
    # names, pins included. The sign-off adds those pins to the GDS that it
    # checks.
    used = {instance.cell_index for instance in top.each_inst()}
    empty = {layout.cell(index).name for index in used if layout.cell(index).bbox().empty()}
    if not empty:
        return []
    lef_paths = [path for path in os.environ.get("MONITOR_LEF", "").split(":") if path]
    macros = read_lef_macros(lef_paths, empty)
    missing = sorted(name for name in empty if name not in macros or macros[name]["size"] is None)
    if missing:
        raise RuntimeError(f"no LEF size for the empty cells {', '.join(missing)}")
    _, placements = read_def(def_path, empty)
    boxes = []
    for name, x, y, orientation in placements:
        width, height = macros[name]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        layers = {METALS[layer] for layer in macros[name]["layers"] if layer in METALS}
        box = pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
        boxes.append((box, layers))
        log(f"black box {name} at {box.to_dtype(layout.dbu)}, metals {sorted(layers)}")
    if len(boxes) != sum(len(list(layout.cell(name).each_parent_inst())) for name in empty):
        raise RuntimeError("black boxes of the GDS and the DEF differ")
    return boxes


def flatten_cells(layout, top, indexes, layers=None):
    for layer in layers if layers is not None else layout.layer_indexes():
        shapes = pya.RecursiveShapeIterator(layout, top, layer)
        shapes.unselect_all_cells()
        shapes.select_cells(indexes)
        top.shapes(layer).insert(shapes)
    for index in indexes:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)


def klayout(script, *arguments):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script] + list(arguments)
    log(" ".join(command))
    subprocess.run(command, check=True)


def grid(value, dbu):
    return round(value / dbu)


class Filler:
    def __init__(self, layout, top, def_path):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        for layer in (TRANS, NO_METAL_FILLER):
            index = layout.find_layer(*layer)
            if index is not None and not pya.Region(top.begin_shapes_rec(index)).is_empty():
                raise RuntimeError(f"layer {layer[0]}/{layer[1]} is drawn, and this fill has no rules for it")

        # Opening of the seal ring
        seal = layout.find_layer(*EDGE_SEAL)
        if seal is None:
            raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
        openings = list(pya.Region(top.begin_shapes_rec(seal)).merged().holes().each())
        if not openings:
            raise RuntimeError("the seal ring has no opening")
        self.inner = pya.Region(max(openings, key=lambda polygon: polygon.area())).sized(-grid(SEAL_CLEARANCE, self.dbu))

        # Blocks and black boxes
        self.blocks = [cell.cell_index() for cell in layout.each_cell()
                       if cell.cell_index() != top.cell_index()
                       and max(cell.dbbox().width(), cell.dbbox().height()) >= BLOCK_SIZE]
        log(f"blocks: {', '.join(sorted(layout.cell(index).name for index in self.blocks))}")
        self.black_boxes = black_boxes(layout, top, def_path)

    def outlines(self, cell_boxes):
        # Boxes given per cell, placed wherever the cell is
        scratch = self.layout.layer()
        for index, box in cell_boxes.items():
            self.layout.cell(index).shapes(scratch).insert(box)
        region = pya.Region()
        region.insert(self.top.begin_shapes_rec(scratch))
        self.layout.delete_layer(scratch)
        return region

    def metal_keepout(self, number, space):
        layout = self.layout
        keepout = pya.Region()
        for datatype in (DRAWING, PIN, NOFILL):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = pya.RecursiveShapeIterator(layout, self.top, index)
            shapes.unselect_cells(self.blocks)
            keepout.insert(shapes)
            boxes = {}
            for cell_index in self.blocks:
                box = layout.cell(cell_index).bbox(index)
                if not box.empty():
                    boxes[cell_index] = box
            keepout.insert(self.outlines(boxes))
        for box, layers in self.black_boxes:
            if number in layers:
                keepout.insert(box)
        return keepout.merged().sized(grid(space, self.dbu))

    def fill(self, name, region, shapes, footprint, pitch_x, pitch_y, margin=0, offset=(0, 0)):
        # One pass of a fill cell on a grid tied to the die origin, which
        # keeps every shape on the manufacturing grid. The region is first
        # cut into tiles along grid lines, since the fill is far slower on a
        # few large polygons with many holes than on many small ones. A cut
        # 5 nm wide just below and left of a grid line takes no fill position.
        # The region left for the next pass holds the unfilled polygons too,
        # less the margin around this pass's shapes: a tile that took no
        # fill comes back whole, and its edge may lie 5 nm from a shape in
        # the tile beside it (MFil.b, the space between fill shapes).
        layout = self.layout
        dbu = self.dbu
        cell = layout.create_cell(name)
        for (number, datatype), box in shapes:
            cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box).to_itype(dbu))
        step_x, step_y = grid(pitch_x, dbu), grid(pitch_y, dbu)
        origin = pya.Point(grid(offset[0], dbu), grid(offset[1], dbu))
        bounds = region.bbox()
        cuts = pya.Region()
        x = bounds.left - (bounds.left - origin.x) % step_x
        while x <= bounds.right:
            cuts.insert(pya.Box(x - 5, bounds.bottom, x, bounds.top))
            x += step_x * FILL_TILE
        y = bounds.bottom - (bounds.bottom - origin.y) % step_y
        while y <= bounds.top:
            cuts.insert(pya.Box(bounds.left, y - 5, bounds.right, y))
            y += step_y * FILL_TILE
        remaining = pya.Region()
        unfilled = pya.Region()
        self.top.fill_region(region - cuts, cell.cell_index(), pya.DBox(*footprint).to_itype(dbu),
                             pya.Vector(step_x, 0), pya.Vector(0, step_y), origin,
                             remaining, pya.Vector(margin, margin), unfilled)
        counted = layout.layer(*shapes[0][0])
        per_tile = cell.shapes(counted).size()
        before = self.top.shapes(counted).size()
        placed = pya.Region()
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                placed_shapes = pya.RecursiveShapeIterator(layout, self.top, index)
                placed_shapes.unselect_all_cells()
                placed_shapes.select_cells([cell.cell_index()])
                placed.insert(placed_shapes)
        flatten_cells(layout, self.top, [cell.cell_index()],
                      [index for index in layout.layer_indexes() if not cell.bbox(index).empty()])
        count = (self.top.shapes(counted).size() - before) // per_tile
        return count, (remaining + unfilled) - placed.merged().sized(margin)

    def metals(self):
        dbu = self.dbu
        for name, number in METALS.items():
            if name.startswith("TopMetal"):
                space = TOP_SPACE
                passes = [(TOP_PLATE, (TOP_PLATE[0] + TOP_SPACE, TOP_PLATE[1] + TOP_SPACE), (0.0, 0.0))]
            else:
                space = METAL_SPACE
                passes = [((size, size), (pitch, pitch), (offset, offset))
                          for size, pitch, offset in [FIRST_PASS[name] + (0.0,)] + LATER_PASSES]
            region = self.inner - self.metal_keepout(number, space)
            counts = []
            for step, ((width, height), (pitch_x, pitch_y), offset) in enumerate(passes):
                count, region = self.fill(f"{name}_fill_{step}", region, [((number, FILLER), (0, 0, width, height))],
                                          (0, 0, width, height), pitch_x, pitch_y, grid(space, dbu), offset)
                counts.append(count)
            log(f"{name} fill shapes {' + '.join(str(count) for count in counts)}")

    def front_end(self):
        layout = self.layout
        dbu = self.dbu
        indexes = [layout.find_layer(*layer) for layer in FRONT_END]
        indexes = [index for index in indexes if index is not None]
        pwell_block = layout.find_layer(*PWELL_BLOCK)

        # Every cell with devices keeps the fill away from the extent of its
        # front-end layers, which in the standard cells reaches past the
        # outline with the NWell. PWell:block asks for more room (AFil.i).
        plain = {}
        blocked = {}
        for cell in layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            extent = pya.Box()
            for index in indexes:
                extent += cell.bbox(index)
            if extent.empty():
                continue
            if pwell_block is not None and not cell.bbox(pwell_block).empty():
                blocked[cell.cell_index()] = extent
            else:
                plain[cell.cell_index()] = extent
        keepout = self.outlines(plain).merged().sized(grid(FRONT_END_CLEARANCE, dbu))
        keepout += self.outlines(blocked).merged().sized(grid(PWELL_BLOCK_CLEARANCE, dbu))
        for index in indexes:
            keepout += pya.Region(self.top.shapes(index)).sized(grid(PWELL_BLOCK_CLEARANCE, dbu))
        for box, _ in self.black_boxes:
            keepout.insert(pya.Region(box).sized(grid(PWELL_BLOCK_CLEARANCE, dbu)))
        region = self.inner - keepout
        shapes = [((ACTIV, FILLER), box) for box in TILE_ACTIV] + [((GATPOLY, FILLER), box) for box in TILE_POLY]
        footprint = pya.DBox()
        for _, box in shapes:
            footprint += pya.DBox(*box)
        count, _ = self.fill("front_end_fill", region, shapes,
                             (footprint.left, footprint.bottom, footprint.right, footprint.top),
                             TILE_PITCH, TILE_PITCH)
        log(f"Activ and GatPoly fill tiles {count}")

    def report(self):
        # Fill shapes neither overlap nor touch, so their area needs no merge
        die = self.top.bbox().area()
        for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
            index = self.layout.find_layer(number, FILLER)
            area = pya.Region(self.top.shapes(index)).area() if index is not None else 0
            print(f"density {name:10s} fill {100.0 * area / die:5.1f}% of the die")


def main(def_path, merged_path, output_path):
    environment = os.environ
    environment["PDK"] = "ihp-sg13g2"
    environment["KLAYOUT_PATH"] = os.path.join(environment["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    kit_scripts = os.path.join(environment["KLAYOUT_PATH"], "tech", "scripts")
    work = os.path.dirname(os.path.abspath(output_path))
    sealed_path = os.path.join(work, "sealed.gds")

    # SEAL RING
    # The ring takes the whole die.
    die, _ = read_def(def_path, set())
    width, height = die[2] - die[0], die[3] - die[1]
    log(f"die {width:.3f} x {height:.3f} um")
    klayout(os.path.join(kit_scripts, "sealring.py"), "-rd", f"width={width}", "-rd", f"height={height}",
            "-rd", f"input={merged_path}", "-rd", f"output={sealed_path}")

    # The seal ring becomes shapes of the top cell, so that the cells under
    # it stay those of the database.
    layout = pya.Layout()
    layout.read(sealed_path)
    top = layout.top_cell()
    flatten_cells(layout, top, [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sealring")])
    log("read the sealed layout")

    # FILL
    # The kit's fill script takes its keep-outs from drawn shapes alone and
    # fills inside black boxes, whose pins the sign-off then adds; it also
    # leaves the routed core short of metal. The fill below keeps out of
    # blocks and black boxes, and fills the gaps between wires in smaller
    # passes.
    filler = Filler(layout, top, def_path)
    filler.metals()
    filler.front_end()
    layout.cleanup()
    filler.report()

    layout.write(output_path)
    log(f"wrote {output_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3]))
