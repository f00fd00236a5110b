#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells and macros")
    args = parser.parse_args()

    # LEF/DEF READER
    # Every instance takes its layout from the kit's GDS through the FOREIGN name of its LEF
    # macro, so no abstract reaches the stream.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.produce_lef_pins = True
    config.produce_lef_labels = True

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # CHECK CELLS
    # A master without shapes or instances is an abstract that found no layout.
    masters = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    # Without dates the file depends on its content alone, so two builds give the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
    print(f"{args.gds_file}: top {args.top}, {sum(counts.values())} instances of {len(counts)} cells, "
          f"{layout.cells()} cells in the file")


if __name__ == "__main__":
    main()
