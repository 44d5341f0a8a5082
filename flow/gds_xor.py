#!/usr/bin/env python3
# Layer XOR of two top-level GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("gds_xor: FAIL (no klayout module in %s)" % sys.executable)
    sys.exit(2)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "bvp_top"
PARTITIONS = ["bvp_lane", "bvp_row_builder"]
CLASSES = {"ROUTING": "metal", "CUT": "via"}
CONDUCTOR_PURPOSES = {"drawing", "pin", "label"}

# Faults move a shape by an offset that lies on no grid of the kit, so that
# the moved shape cannot land exactly on a neighbour.
FAULT_OFFSET = (0.123, 0.047)


class Failure(Exception):
    pass


# Layer names and classes from the platform

def read_lef_types(path):
    types = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^\s+TYPE\s+(\w+)\s*;", line)
            if match and layer and layer not in types:
                types[layer] = match.group(1)
            if re.match(r"^END\s+", line):
                layer = None
    if not any(kind in CLASSES for kind in types.values()):
        raise Failure("no routing or cut layer in %s" % path)
    return types


def read_stream_map(path):
    tree = ElementTree.parse(path)
    text = tree.findtext("reader-options/lefdef/layer-map") or ""
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text, re.S)
    if not match:
        raise Failure("no layer map in the LEF/DEF reader options of %s" % path)
    entries = re.findall(r"'([^']*)'", match.group(1))
    if re.sub(r"'[^']*'", "", match.group(1)).strip("; \n\t"):
        raise Failure("cannot parse the layer map of %s" % path)
    names = {}
    for entry in entries:
        fields = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not fields:
            raise Failure("cannot parse layer map entry '%s' in %s" % (entry, path))
        names[(int(fields.group(2)), int(fields.group(3)))] = fields.group(1)
    if not names:
        raise Failure("empty layer map in %s" % path)
    return names


def read_layer_properties(path):
    names = {}
    for element in ElementTree.parse(path).iter():
        source = element.findtext("source")
        if source is None or "*" in source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
        if not match:
            raise Failure("cannot parse layer source '%s' in %s" % (source, path))
        key = (int(match.group(1)), int(match.group(2)))
        label = (element.findtext("name") or "").strip()
        if not label:
            continue
        fields = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", label)
        if not fields or (int(fields.group(1)), int(fields.group(2))) != key:
            raise Failure("cannot parse layer name '%s' of %d/%d in %s" % (label, key[0], key[1], path))
        names[key] = (fields.group(3), fields.group(4).lower())
    if not names:
        raise Failure("no named layer in %s" % path)
    return names


def find_one(folder, pattern):
    found = sorted(name for name in os.listdir(folder) if re.fullmatch(pattern, name))
    if len(found) != 1:
        raise Failure("expected one file like %s in %s, found %d" % (pattern, folder, len(found)))
    return os.path.join(folder, found[0])


def layer_table(platform):
    try:
        tech_lef = find_one(os.path.join(platform, "lef"), r".*_tech_.*\.lef")
        technology = find_one(os.path.join(platform, "KLayout"), r".*\.lyt")
        properties = find_one(os.path.join(platform, "KLayout"), r".*\.lyp")
        types = read_lef_types(tech_lef)
        stream_names = read_stream_map(technology)
        property_names = read_layer_properties(properties)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("cannot read the platform's layer files (%s)" % error)

    # Name each layer by the stream map first, which the DEF to GDS step writes
    table = {}
    for key, (name, purpose) in property_names.items():
        label = name if purpose == "drawing" else "%s.%s" % (name, purpose)
        kind = CLASSES.get(types.get(name)) if purpose in CONDUCTOR_PURPOSES else None
        table[key] = (label, kind or "other")
    for key, name in stream_names.items():
        table[key] = (name, CLASSES.get(types.get(name.split(".")[0]), "other"))
    return table


def layer_key(table, name):
    match = re.fullmatch(r"(\d+)/(\d+)", name)
    if match:
        return int(match.group(1)), int(match.group(2))
    keys = [key for key, (label, _) in table.items() if label == name]
    if len(keys) != 1:
        raise Failure("layer %s is named %d times by the platform" % (name, len(keys)))
    return keys[0]


def gds_name(key):
    return "%d/%d" % key


# Inputs

def read_gds(path):
    if not os.path.isfile(path):
        raise Failure("cannot read %s (no such file)" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    return layout


def empty_partitions(layout, top, partitions, path):
    placements = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in partitions:
            placements[(name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))] += 1
    for name in partitions:
        if not any(key[0] == name for key in placements):
            raise Failure("%s places no %s in %s" % (top.name, name, path))
        layout.cell(name).clear()
    return placements


def used_layers(layout, top):
    layers = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


# Labels are compared as a set: a cell read from two library files holds
# its labels twice, and a repeated label changes nothing.
def labels(layout, top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found.add((text.string, text.x, text.y))
    return found


# Comparison

def merged_flat(region):
    flat = region.dup()
    flat.flatten()
    flat.merge()
    return flat


def xor_deep(first, second, keys, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    for key in keys:
        regions = [db.Region(top.begin_shapes_rec(layout.layer(*key)), store) for layout, top in (first, second)]
        yield key, merged_flat(regions[0] ^ regions[1])


def xor_tiles(first, second, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = {}
    steps = []
    for number, key in enumerate(keys):
        for side, (layout, top) in zip("ab", (first, second)):
            processor.input("%s%d" % (side, number), layout, top.cell_index(), layout.layer(*key))
        outputs[key] = db.Region()
        processor.output("x%d" % number, outputs[key])
        steps.append("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.queue("; ".join(steps))
    processor.execute("gds_xor")
    for key in keys:
        yield key, merged_flat(outputs[key])


def compare(args):
    started = time.time()
    table = layer_table(args.platform)
    inputs = []
    placements = []
    for path in (args.first, args.second):
        print("gds_xor: reading %s" % path, flush=True)
        layout = read_gds(path)
        top = layout.cell(args.top)
        if top is None:
            raise Failure("no cell %s in %s" % (args.top, path))
        placements.append(empty_partitions(layout, top, args.partition, path))
        inputs.append((layout, top))
    if inputs[0][0].dbu != inputs[1][0].dbu:
        raise Failure("database units differ (%g and %g um)" % (inputs[0][0].dbu, inputs[1][0].dbu))
    dbu = inputs[0][0].dbu

    # Every layer under the top must have a name
    layers = [used_layers(layout, top) for layout, top in inputs]
    keys = sorted(layers[0] | layers[1])
    unnamed = [gds_name(key) for key in keys if key not in table]
    if unnamed:
        raise Failure("cannot name layer %s under %s" % (", ".join(unnamed), args.top))
    counts = collections.Counter(instance[0] for instance in placements[0].elements())
    print("gds_xor: %d layers under %s, all named; partitions emptied: %s" % (
        len(keys), args.top, ", ".join("%s (%d)" % (name, counts[name]) for name in args.partition)), flush=True)

    # Partitions are empty references, so their places are compared apart
    moved = [(side, name, trans) for side, extra in (("first", placements[0] - placements[1]),
                                                   ("second", placements[1] - placements[0]))
             for name, trans, *_ in sorted(extra.elements())]
    for side, name, trans in moved:
        print("gds_xor: %s placed at %s in the %s file only" % (name, trans, side), flush=True)

    if args.method == "tiles":
        results = xor_tiles(inputs[0], inputs[1], keys, args.threads, args.tile)
    else:
        results = xor_deep(inputs[0], inputs[1], keys, args.threads)
    rows = []
    start = time.time()
    for key, difference in results:
        texts = [labels(layout, top, layout.layer(*key)) for layout, top in inputs]
        changed_labels = len(texts[0] ^ texts[1])
        name, kind = table[key]
        polygons = difference.count()
        area = difference.area() * dbu * dbu
        print("gds_xor: %-10s %-7s %d polygons, %d labels differ (%.1f s)" % (
            name, gds_name(key), polygons, changed_labels, time.time() - start), flush=True)
        start = time.time()
        if polygons or changed_labels:
            rows.append((name, gds_name(key), kind, polygons, area, changed_labels))

    # Table and verdict
    lines = ["# XOR of %s by layer, partitions %s emptied" % (args.top, " and ".join(args.partition)),
             "# first: %s" % args.first,
             "# second: %s" % args.second,
             "# %d layers compared in %.0f s, method %s" % (len(keys), time.time() - started, args.method),
             "%-12s %-8s %-6s %9s %12s %7s" % ("layer", "gds", "class", "polygons", "area_um2", "labels")]
    for name, gds, kind, polygons, area, changed_labels in rows:
        lines.append("%-12s %-8s %-6s %9d %12.4f %7d" % (name, gds, kind, polygons, area, changed_labels))
    if not rows:
        lines.append("# no layer differs")
    for side, name, trans in moved:
        lines.append("# %s placed at %s in the %s file only" % (name, trans, side))
    other = ["%s %s" % (row[0], row[1]) for row in rows if row[2] == "other"]
    problems = []
    if other:
        problems.append("difference on layers that are neither metal nor via: %s" % ", ".join(other))
    if moved:
        problems.append("%d partition placements differ" % len(moved))
    if problems:
        lines.append("result: FAIL (%s)" % "; ".join(problems))
    elif rows:
        lines.append("result: PASS (%d %s, all metal or via)" % (
            len(rows), "layer differs" if len(rows) == 1 else "layers differ"))
    else:
        lines.append("result: PASS (no difference)")
    report = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")
    print("gds_xor: %.0f s" % (time.time() - started))
    return 1 if problems else 0


# Faults for the negative test

def fault(args):
    table = layer_table(args.platform)
    layout = read_gds(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise Failure("no cell %s in %s" % (args.top, args.source))
    if args.kind != "move-partition" and not args.layer:
        raise Failure("a %s fault needs --layer" % args.kind)
    index = layout.layer(*layer_key(table, args.layer)) if args.layer else None
    offset = db.DCplxTrans(1.0, 0.0, False, *FAULT_OFFSET)

    if args.kind == "add":
        box = top.dbbox().center()
        top.shapes(index).insert(db.DBox(box.x, box.y, box.x + 1.0, box.y + 1.0))
        print("gds_xor: added a 1 um square on %s at %s in %s" % (args.layer, box, args.top))

    # Move the first shape that the top itself holds on the layer
    elif args.kind == "move-top":
        shapes = list(top.shapes(index).each())
        if not shapes:
            raise Failure("%s has no shape of its own on %s" % (args.top, args.layer))
        print("gds_xor: moving %s of %s on %s by %g, %g um" % (shapes[0], args.top, args.layer, *FAULT_OFFSET))
        shapes[0].transform(offset)

    elif args.kind == "move-partition":
        for instance in top.each_inst():
            if instance.cell.name in args.partition:
                break
        else:
            raise Failure("%s places no partition" % args.top)
        print("gds_xor: moving %s at %s by %g, %g um" % (instance.cell.name, instance.dcplx_trans, *FAULT_OFFSET))
        instance.transform(offset)

    # Move a shape in a copy of one placed cell, and place the copy instead
    else:
        for instance in top.each_inst():
            cell = instance.cell
            if cell.name not in args.partition and not cell.shapes(index).is_empty():
                break
        else:
            raise Failure("no cell placed in %s has a shape of its own on %s" % (args.top, args.layer))
        copy = cell.dup()
        shape = next(iter(copy.shapes(index).each()))
        print("gds_xor: moving %s of %s at %s on %s by %g, %g um" % (
            shape, cell.name, instance.dcplx_trans, args.layer, *FAULT_OFFSET))
        shape.transform(offset)
        instance.cell_index = copy.cell_index()

    layout.write(args.target)
    print("gds_xor: wrote %s" % args.target)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer XOR of two GDS files of the top")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--partition", action="append")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("compare")
    run.add_argument("first")
    run.add_argument("second")
    run.add_argument("--out")
    run.add_argument("--method", choices=["deep", "tiles"], default="deep")
    run.add_argument("--threads", type=int, default=1)
    run.add_argument("--tile", type=float, default=20.0, help="tile size in um")

    change = commands.add_parser("fault")
    change.add_argument("source")
    change.add_argument("target")
    change.add_argument("--kind", choices=["move-top", "move-cell", "move-partition", "add"], required=True)
    change.add_argument("--layer", help="platform name or layer/datatype")

    args = parser.parse_args()
    args.partition = args.partition or PARTITIONS
    try:
        return compare(args) if args.command == "compare" else fault(args)
    except Failure as error:
        print("gds_xor: FAIL (%s)" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
