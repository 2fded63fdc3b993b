#!/usr/bin/env python3
import argparse
import decimal
import hashlib
import sys
import time

import klayout
import klayout.db as db

# The placement table holds three rows of buckets. Each placement line adds
# its key to one bucket of every row, so that the check can peel off the
# lines that differ and name the instances of the rebuild among them. It
# names up to about 120 differing lines, or 60 moved instances.
TABLE_ROWS = 3
TABLE_WIDTH = 64


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", file=sys.stderr, flush=True)


# PLACEMENT

def def_units(def_path):
    with open(def_path) as design:
        for line in design:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(fields[3])
            if fields[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{def_path}: no UNITS DISTANCE MICRONS before COMPONENTS")


def placement_lines(def_path):
    units = decimal.Decimal(def_units(def_path))
    declared, statements = read_components(def_path)
    lines = []
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{def_path}: unparsed component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        status, x, y, orientation = "UNPLACED", "-", "-", "-"
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    point = words[index + 2:index + 7]
                    if len(point) < 5 or point[0] != "(" or point[3] != ")":
                        raise ValueError(f"{def_path}: unparsed location of {name}")
                    status = keyword
                    x = format((decimal.Decimal(point[1]) / units).normalize(), "f")
                    y = format((decimal.Decimal(point[2]) / units).normalize(), "f")
                    orientation = point[4]
                    index += 7
                    continue
                if keyword == "UNPLACED":
                    status = keyword
            index += 1
        lines.append(f"{name} {master} {status} {x} {y} {orientation}")
    if len(lines) != declared:
        raise ValueError(f"{def_path}: COMPONENTS declares {declared}, the section holds {len(lines)}")
    lines.sort()
    names = [line.split()[0] for line in lines]
    if len(set(names)) != len(names):
        raise ValueError(f"{def_path}: instance names repeat")
    return lines


def read_components(def_path):
    statements = []
    words = []
    inside = False
    declared = None
    with open(def_path) as design:
        for line in design:
            fields = line.split()
            if not inside:
                if fields[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(fields[1])
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                if words:
                    raise ValueError(f"{def_path}: unterminated component statement")
                return declared, statements
            for word in fields:
                if word == ";":
                    statements.append(words)
                    words = []
                else:
                    words.append(word)
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def line_key(line):
    digest = hashlib.sha256(line.encode()).digest()
    return int.from_bytes(digest[:8], "big")


def key_check(key):
    return int.from_bytes(hashlib.sha256(key.to_bytes(8, "big")).digest()[:4], "big")


def key_buckets(key):
    digest = hashlib.sha256(b"bucket" + key.to_bytes(8, "big")).digest()
    return [row * TABLE_WIDTH + int.from_bytes(digest[2 * row:2 * row + 2], "big") % TABLE_WIDTH
            for row in range(TABLE_ROWS)]


def placement_table(lines):
    table = [[0, 0, 0] for _ in range(TABLE_ROWS * TABLE_WIDTH)]
    for line in lines:
        key = line_key(line)
        check = key_check(key)
        for bucket in key_buckets(key):
            table[bucket][0] += 1
            table[bucket][1] ^= key
            table[bucket][2] ^= check
    return table


def placement_digest(lines):
    text = "".join(line + "\n" for line in lines)
    return hashlib.sha256(text.encode()).hexdigest()


def table_differences(recorded, rebuilt):
    # Peel buckets that hold a single key until none is left. Returns the keys
    # found only in the record, those found only in the rebuild, and whether
    # every difference was found.
    table = [[old[0] - new[0], old[1] ^ new[1], old[2] ^ new[2]] for old, new in zip(recorded, rebuilt)]
    only_recorded, only_rebuilt = [], []
    progress = True
    while progress:
        progress = False
        for bucket, (count, key, check) in enumerate(table):
            if count not in (1, -1) or check != key_check(key) or bucket not in key_buckets(key):
                continue
            (only_recorded if count == 1 else only_rebuilt).append(key)
            for other in key_buckets(key):
                table[other][0] -= count
                table[other][1] ^= key
                table[other][2] ^= check
            progress = True
    complete = all(count == 0 and key == 0 and check == 0 for count, key, check in table)
    return only_recorded, only_rebuilt, complete


# GDS

def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return (0, box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return (0, box.left, box.bottom, box.right, box.top)
        return (1, contour(polygon.each_point_hull()),
                tuple(sorted(contour(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))))
    if shape.is_text():
        text = shape.text
        return (2, text.string, text.trans.rot, text.trans.is_mirror(), text.trans.disp.x, text.trans.disp.y)
    if shape.is_edge() or shape.is_edge_pair() or shape.is_point():
        return (3, str(shape))
    raise ValueError(f"shape of an unknown kind: {shape}")


def contour(points):
    # Start at the lowest, leftmost point, so that the same outline gives
    # the same key
    points = [(point.x, point.y) for point in points]
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def instance_key(instance):
    if instance.is_complex():
        placement = ("c", str(instance.cplx_trans))
    else:
        trans = instance.trans
        placement = ("s", trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        placement += (instance.na, instance.nb, instance.a.x, instance.a.y, instance.b.x, instance.b.y)
    return placement


def instance_count(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def sha(items):
    text = "\n".join(repr(item) for item in items)
    return hashlib.sha256(text.encode()).hexdigest()


def cell_digests(layout):
    # Digest per cell and GDS layer, independent of cell names, of the order
    # of shapes and instances and of the file's time stamps. A cell's digest
    # on a layer covers its own shapes there and, for each child cell that
    # has shapes on it, the child's digest and the child's placements. The
    # shape count is that of the flattened cell.
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes.setdefault((info.layer, info.datatype), []).append(index)
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = {}
        multiplicity = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            placements.setdefault(child, []).append(instance_key(instance))
            multiplicity[child] = multiplicity.get(child, 0) + instance_count(instance)
        placement_digests = {child: sha(sorted(keys)) for child, keys in placements.items()}
        for layer, layer_indexes in indexes.items():
            keys = []
            for index in layer_indexes:
                keys.extend(shape_key(shape) for shape in cell.shapes(index).each())
            children = []
            count = len(keys)
            for child, digest in placement_digests.items():
                if (child, layer) in digests:
                    children.append((digests[(child, layer)][0], digest))
                    count += digests[(child, layer)][1] * multiplicity[child]
            if not keys and not children:
                continue
            keys.sort()
            children.sort()
            digests[(cell_index, layer)] = (sha([sha(keys), children]), count)
    return digests


def gds_digests(layout):
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"the layout has {len(top)} top cells")
    top_index = top[0].cell_index()
    digests = cell_digests(layout)
    return {layer: digests[(cell_index, layer)] for cell_index, layer in sorted(digests, key=lambda key: key[1])
            if cell_index == top_index}


def read_gds(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    return layout


# DIGEST FILE

def write_digest(out_path, def_path, gds_path):
    lines = []
    if def_path:
        def_sha = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
        source = f"{def_path} (sha256 {def_sha})"
    else:
        source = ""
    if gds_path:
        source += (" and " if source else "") + gds_path
    lines.append(f"# written by eco/rev2/layout_digest.py record with KLayout {klayout.__version__} from {source}")
    if def_path:
        placements = placement_lines(def_path)
        lines.append(f"placement {placement_digest(placements)} {len(placements)}")
        for bucket, (count, key, check) in enumerate(placement_table(placements)):
            lines.append(f"placement-table {bucket} {count} {key:016x} {check:08x}")
        log(f"placement: {len(placements)} instances")
    if gds_path:
        digests = gds_digests(read_gds(gds_path))
        for (layer, datatype), (digest, count) in digests.items():
            lines.append(f"gds {layer}/{datatype} {digest} {count}")
        log(f"gds: {len(digests)} layers")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_digest(digest_path):
    record = {"placement": None, "table": [None] * (TABLE_ROWS * TABLE_WIDTH), "gds": {}}
    with open(digest_path) as digest:
        for number, line in enumerate(digest, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "placement" and len(words) == 3:
                record["placement"] = (words[1], int(words[2]))
            elif words[0] == "placement-table" and len(words) == 5:
                record["table"][int(words[1])] = [int(words[2]), int(words[3], 16), int(words[4], 16)]
            elif words[0] == "gds" and len(words) == 4:
                layer, datatype = (int(value) for value in words[1].split("/"))
                record["gds"][(layer, datatype)] = (words[2], int(words[3]))
            else:
                raise ValueError(f"{digest_path}:{number}: unparsed line")
    if record["placement"] and None in record["table"]:
        raise ValueError(f"{digest_path}: the placement table is incomplete")
    return record


# CHECK

def check_placement(record, def_path):
    faults = []
    if record["placement"] is None:
        return ["the record holds no placement digest"]
    placements = placement_lines(def_path)
    digest = placement_digest(placements)
    recorded_digest, recorded_count = record["placement"]
    if digest == recorded_digest and len(placements) == recorded_count:
        print(f"placement: {len(placements)} instances as recorded")
        return faults
    faults.append(f"placement differs: {len(placements)} instances, {recorded_count} in the record")
    only_recorded, only_rebuilt, complete = table_differences(record["table"], placement_table(placements))
    by_key = {line_key(line): line for line in placements}
    for key in sorted(only_rebuilt, key=lambda key: by_key[key]):
        faults.append(f"  moved, changed or added: {by_key[key]}")
    if only_recorded:
        faults.append(f"  {len(only_recorded)} placement lines of the record are missing or changed")
    if not complete:
        faults.append("  more lines differ than the placement table can name")
    return faults


def check_gds(record, gds_path):
    faults = []
    if not record["gds"]:
        return ["the record holds no GDS digests"]
    digests = gds_digests(read_gds(gds_path))
    for layer in sorted(set(digests) | set(record["gds"])):
        name = f"{layer[0]}/{layer[1]}"
        if layer not in record["gds"]:
            faults.append(f"gds {name}: not in the record ({digests[layer][1]} shapes)")
        elif layer not in digests:
            faults.append(f"gds {name}: missing ({record['gds'][layer][1]} shapes in the record)")
        elif digests[layer][0] != record["gds"][layer][0]:
            faults.append(f"gds {name}: differs ({digests[layer][1]} shapes, {record['gds'][layer][1]} in the record)")
    if not faults:
        print(f"gds: {len(digests)} layers as recorded")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["record", "check"])
    parser.add_argument("--def", dest="def_path", help="DEF whose COMPONENTS are digested")
    parser.add_argument("--gds", help="GDS digested per layer")
    parser.add_argument("--digest", required=True, help="digest file, written by record and read by check")
    args = parser.parse_args()
    if not args.def_path and not args.gds:
        parser.error("give --def, --gds or both")

    if args.mode == "record":
        write_digest(args.digest, args.def_path, args.gds)
        print(f"wrote {args.digest}")
        return 0

    start = time.time()
    record = read_digest(args.digest)
    faults = []
    unchecked = []
    if args.def_path:
        faults += check_placement(record, args.def_path)
    elif record["placement"]:
        unchecked.append("placement")
    if args.gds:
        faults += check_gds(record, args.gds)
    elif record["gds"]:
        unchecked.append("gds")
    for fault in faults:
        print(fault)
    checked = [part for part, given in (("placement", args.def_path), ("gds", args.gds)) if given]
    note = f", not checked: {' '.join(unchecked)}" if unchecked else ""
    verdict = "FAIL" if faults else "PASS"
    print(f"result {verdict} {' and '.join(checked)} against {args.digest}{note} ({time.time() - start:.0f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"result FAIL {error}")
        sys.exit(1)
