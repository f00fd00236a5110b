#!/usr/bin/env python3
"""Fingerprint a GDS file, or compare the base layers of two, or list the masks that differ.

The base layers are every layer of the kit's layer table that is not a metal, a via, a top
metal or top via, nor a pin, text or label purpose. Each is hashed as the merged polygons of the
flattened top cell, so cell hierarchy and shape order do not count. A layer that the table does
not name is taken as a base layer.

The merge runs in tiles of 200 um from the origin, so a polygon across a tile edge is cut there
in every file alike. Each polygon counts by its box, point count and KLayout's polygon hash, so a
recorded fingerprint holds only for the same KLayout version.

The masks command compares every layer of two files of the same design by their wiring: the
top cell's own shapes and the via cells placed in it, which is where a change of routing shows.
A layer whose wiring differs is a mask to be made again. The library cells and macros must be
placed alike in both; their inside is not read, and the base-layer compare covers it.
"""
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

TILE_UM = 200
THREADS = 4

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
WIRING = re.compile(r"^(Metal\d+|Via\d+|TopMetal\d+|TopVia\d+|TEXT)$")
MARK_PURPOSES = {"pin", "text", "label"}


def read_layer_table():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set, so the kit's layer table cannot be read")
    path = Path(root) / LAYER_TABLE
    if not path.exists():
        sys.exit(f"no layer table {path}")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", path.read_text()):
        number = re.match(r"(\d+)/(\d+)", source)
        if number:
            names[(int(number.group(1)), int(number.group(2)))] = name
    if not names:
        sys.exit(f"{path} names no layer")
    return names


def is_base(name):
    layer, _, purpose = name.partition(".")
    return not WIRING.match(layer) and purpose not in MARK_PURPOSES


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def merged_tiles(layout, shapes):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(0, 0)
    processor.input("shapes", shapes)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, _tile ? (shapes.merged & _tile) : shapes.merged, false)")
    processor.execute("merge")
    return result


def digest(region):
    """SHA-256 of the sorted records of the polygons, which do not depend on their order."""
    records = numpy.array([(box.left, box.bottom, box.right, box.top, polygon.num_points(),
                            polygon.hash() & 0x7FFFFFFFFFFFFFFF)
                           for polygon, box in ((polygon, polygon.bbox()) for polygon in region.each())],
                          dtype=numpy.int64).reshape(-1, 6)
    records = records[numpy.lexsort(records.T[::-1])]
    return hashlib.sha256(records.tobytes()).hexdigest(), len(records)


def base_regions(layout, top, names, wanted=None):
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        name = names.get(key, f"unmapped.{info.layer}")
        label = f"{name} {info.layer}/{info.datatype}"
        if not is_base(name) or (wanted is not None and label not in wanted):
            continue
        region = merged_tiles(layout, top.begin_shapes_rec(index))
        if not region.is_empty():
            regions[label] = region
    return regions


def fingerprint(path, top_name, names):
    layout, top = load(path, top_name)
    layers = {}
    for label, region in sorted(base_regions(layout, top, names).items()):
        layers[label] = digest(region)
    whole = hashlib.sha256()
    for label, (layer_digest, _) in sorted(layers.items()):
        whole.update(f"{label} {layer_digest}\n".encode())
    file_hash = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    return {"file": file_hash, "base": whole.hexdigest(), "layers": layers, "dbu": layout.dbu}


def write(result, path, out):
    out.write(f"file {result['file']} {path}\n")
    out.write(f"base {result['base']} {len(result['layers'])} layers\n")
    for label, (layer_digest, count) in sorted(result["layers"].items()):
        out.write(f"layer {label} {layer_digest} {count}\n")


def read_record(path):
    """A fingerprint as this script prints it."""
    result = {"file": None, "base": None, "layers": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] in ("file", "base"):
            result[fields[0]] = fields[1]
        elif fields[0] == "layer" and len(fields) == 5:
            result["layers"][f"{fields[1]} {fields[2]}"] = (fields[3], int(fields[4]))
        else:
            sys.exit(f"{path}: line not understood: {line.strip()}")
    if not result["base"] or not result["layers"]:
        sys.exit(f"{path} holds no base fingerprint")
    return result


def describe_difference(paths, top_name, names, labels):
    """Area and first box of each differing layer, where both sides are GDS files."""
    (layout_a, top_a), (layout_b, top_b) = (load(path, top_name) for path in paths)
    regions_a = base_regions(layout_a, top_a, names, labels)
    regions_b = base_regions(layout_b, top_b, names, labels)
    for label in labels:
        difference = regions_a.get(label, db.Region()) ^ regions_b.get(label, db.Region())
        if difference.is_empty():
            continue
        box = next(iter(difference.each())).bbox()
        print(f"  {label}: {difference.area() * layout_a.dbu ** 2:.3f} um2 differ, first at "
              f"({box.left * layout_a.dbu:.3f}, {box.bottom * layout_a.dbu:.3f}) to "
              f"({box.right * layout_a.dbu:.3f}, {box.top * layout_a.dbu:.3f}) um")


# The wiring on each layer, and the placed library cells and macros, each as a digest
PLACED_CELLS = ("sg13g2_*", "RM_*")


def top_level(path, top_name, names):
    layout, top = load(path, top_name)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = f"{names.get((info.layer, info.datatype), f'unmapped.{info.layer}')} {info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec(index)
        for pattern in PLACED_CELLS:
            shapes.unselect_cells(pattern)
        region = db.Region(shapes)
        if not region.is_empty():
            layers[label] = digest(region)
    instances = sorted(f"{layout.cell(item.cell_index).name} {item.cplx_trans}" for item in top.each_inst()
                       if layout.cell(item.cell_index).name.startswith(("sg13g2_", "RM_")))
    return layers, hashlib.sha256("\n".join(instances).encode()).hexdigest(), len(instances)


def masks(options, names):
    reference, reference_cells, reference_count = top_level(options.reference, options.top, names)
    result, result_cells, result_count = top_level(options.gds, options.top, names)
    if reference_cells != result_cells:
        sys.exit(f"FAIL the cell instances differ: {reference_count} against {result_count}")
    print(f"same    placed cells: {result_count}")
    changed = []
    for label in sorted(set(reference) | set(result)):
        left, right = reference.get(label), result.get(label)
        state = "same" if left == right else "DIFFERS"
        print(f"{state:8s}{label}: {left[1] if left else 0} -> {right[1] if right else 0} wiring shapes")
        if left != right:
            changed.append(label.split()[0])
    bases = [name for name in changed if is_base(name)]
    if bases:
        sys.exit(f"FAIL base layers differ in the wiring: {' '.join(bases)}")
    print(f"masks to make again: {' '.join(changed) if changed else 'none'}")


def is_gds(path):
    return path.lower().endswith((".gds", ".gds2", ".gdsii"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("print", help="print the fingerprint of a GDS file")
    show.add_argument("gds")
    compare = commands.add_parser("compare", help="fail where the base layers differ")
    compare.add_argument("reference", help="GDS file, or a fingerprint that print wrote")
    compare.add_argument("gds", help="GDS file, or a fingerprint that print wrote")
    mask = commands.add_parser("masks", help="list the layers whose wiring differs")
    mask.add_argument("reference", help="GDS file of the start")
    mask.add_argument("gds")
    for command in (show, compare, mask):
        command.add_argument("--top", help="top cell, where the file has more than one")
    options = parser.parse_args()
    names = read_layer_table()

    if options.command == "masks":
        masks(options, names)
        return
    if options.command == "print":
        write(fingerprint(options.gds, options.top, names), options.gds, sys.stdout)
        return

    # COMPARE
    reference_is_gds = is_gds(options.reference)
    reference = (fingerprint(options.reference, options.top, names) if reference_is_gds
                 else read_record(options.reference))
    result = (fingerprint(options.gds, options.top, names) if is_gds(options.gds) else read_record(options.gds))
    labels = sorted(set(reference["layers"]) | set(result["layers"]))
    differing = [label for label in labels if reference["layers"].get(label) != result["layers"].get(label)]
    if result["file"] == reference["file"]:
        print(f"the same file: {result['file']}")
    for label in labels:
        left, right = reference["layers"].get(label), result["layers"].get(label)
        state = "same" if left == right else "DIFFERS"
        counts = f"{left[1] if left else 0} -> {right[1] if right else 0} polygons"
        print(f"{state:8s}{label}: {counts}")
    if differing:
        if reference_is_gds and is_gds(options.gds):
            describe_difference([options.reference, options.gds], options.top, names, differing)
        sys.exit(f"FAIL base layers differ on {len(differing)} of {len(labels)} layers: "
                 f"{reference['base'][:16]} against {result['base'][:16]}")
    print(f"PASS base layers equal on {len(labels)} layers: {result['base']}")


if __name__ == "__main__":
    main()
