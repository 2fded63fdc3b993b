#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
from layout_digest import gds_digests, instance_key, shape_key  # noqa: E402
from sealring_fill import FILLER, FIRST_PASS, LATER_PASSES, METAL_SPACE, METALS, Filler, grid, log  # noqa: E402

# Layers that the revision may change: Metal1 to Metal5 and the vias
# between them. Each via layer joins the metal below and the one above.
WIRING_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = {"Via1": (19, "Metal1", "Metal2"), "Via2": (29, "Metal2", "Metal3"), "Via3": (49, "Metal3", "Metal4"),
        "Via4": (66, "Metal4", "Metal5")}
WIRING_NUMBERS = {METALS[name]: name for name in WIRING_METALS}
WIRING_NUMBERS.update({number: name for name, (number, _, _) in VIAS.items()})

# The fill is redone in windows around the changed wires. Their margin is
# the largest pitch of the first fill pattern, so that the pattern can form
# again around a new wire; old fill that reaches into a window goes whole.
WINDOW_MARGIN = max(pitch for _, pitch in FIRST_PASS.values())


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def wiring_layers(*layouts):
    found = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in WIRING_NUMBERS and info.datatype != FILLER:
                found.add((info.layer, info.datatype))
    return sorted(found)


def layer_indexes(layout, layer):
    return [index for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) == layer]


def leaf_content(cell, layout):
    content = {}
    for index in layout.layer_indexes():
        keys = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if keys:
            info = layout.get_info(index)
            content.setdefault((info.layer, info.datatype), []).extend(keys)
    return {layer: sorted(keys) for layer, keys in content.items()}


class Revision:
    def __init__(self, release, release_merged, merged):
        self.release = release
        self.top = release.top_cell()
        self.old = release_merged
        self.new = merged
        self.changed = collections.defaultdict(db.Region)

    def guard(self):
        # Only wiring may differ between the two merged layouts
        before = gds_digests(self.old)
        after = gds_digests(self.new)
        faults = []
        for layer in sorted(set(before) | set(after)):
            if before.get(layer, (None,))[0] == after.get(layer, (None,))[0]:
                continue
            if layer[0] in WIRING_NUMBERS and layer[1] != FILLER:
                log(f"{WIRING_NUMBERS[layer[0]]} {layer[0]}/{layer[1]} differs: "
                    f"{before.get(layer, (None, 0))[1]} shapes before, {after.get(layer, (None, 0))[1]} after")
            else:
                faults.append(f"{layer[0]}/{layer[1]}")
        if faults:
            raise RuntimeError(f"the revision's merged GDS changes layers that must stay: {' '.join(faults)}")

    def shapes(self):
        # Wires of the top cell: the release's final GDS loses those that
        # only the release's merged GDS has and gains those that only the
        # revision's has.
        for layer in wiring_layers(self.old, self.new):
            old_keys = collections.Counter()
            for index in layer_indexes(self.old, layer):
                old_keys.update(shape_key(shape) for shape in self.old.top_cell().shapes(index).each())
            new_shapes = collections.defaultdict(list)
            for index in layer_indexes(self.new, layer):
                for shape in self.new.top_cell().shapes(index).each():
                    new_shapes[shape_key(shape)].append(shape)
            new_keys = collections.Counter({key: len(shapes) for key, shapes in new_shapes.items()})
            removed = old_keys - new_keys
            added = new_keys - old_keys
            if not removed and not added:
                continue

            erased = []
            for index in layer_indexes(self.release, layer):
                for shape in self.top.shapes(index).each():
                    key = shape_key(shape)
                    if removed[key] > 0:
                        removed[key] -= 1
                        erased.append(shape)
            if sum(removed.values()):
                raise RuntimeError(f"{sum(removed.values())} shapes of the release's merged GDS on "
                                   f"{layer[0]}/{layer[1]} are not in its final GDS: they are not of one layout")
            for shape in erased:
                if not shape.is_text():
                    self.changed[layer[0]].insert(shape.polygon)
                self.top.shapes(shape.layer).erase(shape)

            target = self.release.layer(*layer)
            count = 0
            for key, times in added.items():
                for shape in new_shapes[key][:times]:
                    self.top.shapes(target).insert(shape)
                    if not shape.is_text():
                        self.changed[layer[0]].insert(shape.polygon)
                    count += 1
            log(f"{WIRING_NUMBERS[layer[0]]} {layer[0]}/{layer[1]}: {len(erased)} top shapes removed, {count} added")

    def instances(self):
        # Via instances of the top cell, by cell name and placement. A cell
        # with devices or with children must never come or go here.
        old_keys = collections.Counter((instance.cell.name, instance_key(instance))
                                       for instance in self.old.top_cell().each_inst())
        new_instances = collections.defaultdict(list)
        for instance in self.new.top_cell().each_inst():
            new_instances[(instance.cell.name, instance_key(instance))].append(instance)
        new_keys = collections.Counter({key: len(instances) for key, instances in new_instances.items()})
        removed = old_keys - new_keys
        added = new_keys - old_keys
        for name in sorted({name for name, _ in removed} | {name for name, _ in added}):
            for layout in (self.old, self.new):
                cell = layout.cell(name)
                if cell is None:
                    continue
                if cell.child_cells():
                    raise RuntimeError(f"instances of {name}, a cell with children, differ")
                for layer in leaf_content(cell, layout):
                    if layer[0] not in WIRING_NUMBERS or layer[1] == FILLER:
                        raise RuntimeError(f"instances of {name}, which draws on {layer[0]}/{layer[1]}, differ")

        erased = []
        for instance in self.top.each_inst():
            key = (instance.cell.name, instance_key(instance))
            if removed[key] > 0:
                removed[key] -= 1
                erased.append(instance)
        if sum(removed.values()):
            raise RuntimeError(f"{sum(removed.values())} instances of the release's merged GDS are not in its final GDS")
        for instance in erased:
            self.note_instance(self.release, instance.cell, instance.cell_inst)
            instance.delete()

        count = 0
        for (name, key), times in added.items():
            for instance in new_instances[(name, key)][:times]:
                target = self.leaf_cell(instance.cell)
                array = instance.cell_inst.dup()
                array.cell_index = target.cell_index()
                self.top.insert(array)
                self.note_instance(self.release, target, array)
                count += 1
        log(f"vias of the top cell: {len(erased)} removed, {count} added")

    def leaf_cell(self, source):
        # The release's cell of that name, which must hold the same shapes,
        # or a copy of the revision's
        target = self.release.cell(source.name)
        if target is not None:
            if leaf_content(target, self.release) != leaf_content(source, self.new):
                raise RuntimeError(f"cell {source.name} differs between the release and the revision")
            return target
        target = self.release.create_cell(source.name)
        for index in self.new.layer_indexes():
            if not source.shapes(index).is_empty():
                info = self.new.get_info(index)
                target.shapes(self.release.layer(info.layer, info.datatype)).insert(source.shapes(index))
        return target

    def note_instance(self, layout, cell, array):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in WIRING_NUMBERS or cell.shapes(index).is_empty():
                continue
            region = db.Region(cell.shapes(index))
            for trans in array.each_cplx_trans():
                self.changed[info.layer].insert(region.transformed(trans))

    def changed_geometry(self, number):
        # Shapes that were only rewritten cancel out in the exclusive or of
        # the two merged layouts.
        candidates = self.changed.get(number, db.Region()).merged()
        if candidates.is_empty():
            return candidates
        result = db.Region()
        for layer in wiring_layers(self.old, self.new):
            if layer[0] != number:
                continue
            regions = []
            for layout in (self.old, self.new):
                region = db.Region()
                for index in layer_indexes(layout, layer):
                    region.insert(db.RecursiveShapeIterator(layout, layout.top_cell(), index, candidates, False))
                # Net names ride on the wires as properties, and shapes of
                # different nets would not merge.
                region.remove_properties()
                regions.append(region)
            result += regions[0] ^ regions[1]
        return result.merged()


def refill(filler, name, window):
    layout = filler.layout
    top = filler.top
    number = METALS[name]
    index = layout.layer(number, FILLER)
    space = grid(METAL_SPACE, filler.dbu)
    die = top.bbox().area()

    # OLD FILL
    fill = db.Region(top.shapes(index))
    fill.merged_semantics = False
    area_before = fill.area()
    removed = fill.interacting(window)
    removed_boxes = {(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in removed.each())}
    erased = [shape for shape in top.shapes(index).each_touching(window.bbox())
              if shape.is_box() and (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top) in removed_boxes]
    for shape in erased:
        top.shapes(index).erase(shape)
    area = (window + removed).merged()

    # NEW FILL
    # Same patterns and grid as the release's fill, kept clear of the new
    # wires and of the fill that stays
    kept = db.Region(top.shapes(index))
    kept.merged_semantics = False
    kept = kept.interacting(area.sized(2 * space))
    region = (area & filler.inner) - filler.metal_keepout(number, METAL_SPACE) - kept.sized(space)
    passes = [((size, size), (pitch, pitch), (offset, offset))
              for size, pitch, offset in [FIRST_PASS[name] + (0.0,)] + LATER_PASSES]
    counts = []
    for step, ((width, height), (pitch_x, pitch_y), offset) in enumerate(passes):
        count, region = filler.fill(f"{name}_refill_{step}", region, [((number, FILLER), (0, 0, width, height))],
                                    (0, 0, width, height), pitch_x, pitch_y, space, offset)
        counts.append(count)

    fill = db.Region(top.shapes(index))
    fill.merged_semantics = False
    area_after = fill.area()
    window_before = removed.area()
    window_after = (fill & area).area()
    log(f"{name} refill: {window.count()} windows, {area.area() * filler.dbu ** 2:.1f} um2 with the old fill they "
        f"touch; fill shapes {len(erased)} removed, {' + '.join(str(count) for count in counts)} added; "
        f"fill there {window_before * filler.dbu ** 2:.1f} -> {window_after * filler.dbu ** 2:.1f} um2; "
        f"fill density {100.0 * area_before / die:.3f}% -> {100.0 * area_after / die:.3f}% of the die")
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-final", required=True, help="final GDS of the release, with seal ring and fill")
    parser.add_argument("--release-merged", required=True, help="merged GDS that the release's fill was made on")
    parser.add_argument("--merged", required=True, help="merged GDS of the revision")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the revision, for its black boxes")
    parser.add_argument("--windows", help="text file of the refilled areas, a box per line")
    parser.add_argument("output", help="final GDS of the revision")
    args = parser.parse_args()

    start = time.time()
    release = read(args.release_final)
    revision = Revision(release, read(args.release_merged), read(args.merged))
    log("read the three layouts")

    # WIRING
    revision.guard()
    revision.shapes()
    revision.instances()

    # WINDOWS
    via_changes = {number: revision.changed_geometry(number) for number, _, _ in VIAS.values()}
    windows = {}
    for name in WIRING_METALS:
        changed = revision.changed_geometry(METALS[name])
        for via_number, below, above in VIAS.values():
            if name in (below, above):
                changed += via_changes[via_number]
        if not changed.is_empty():
            windows[name] = changed.merged().sized(grid(WINDOW_MARGIN, release.dbu)).merged()

    # FILL
    areas = {}
    if windows:
        filler = Filler(release, revision.top, args.def_path)
        for name, window in windows.items():
            areas[name] = refill(filler, name, window)
    else:
        log("no wire changed")
    release.cleanup()

    if args.windows:
        with open(args.windows, "w") as out:
            for name, area in areas.items():
                for polygon in area.each():
                    box = polygon.bbox().to_dtype(release.dbu)
                    out.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    release.write(args.output)
    log(f"wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"refill: {error}", file=sys.stderr)
        sys.exit(1)
