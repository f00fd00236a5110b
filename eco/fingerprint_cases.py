#!/usr/bin/env python3
"""Write the cases of the fingerprint self-tests: a GDS, a copy with one standard cell moved by a site,
one with a Metal3 shape added and, for the small case, one flattened.

Without --from, the GDS is two rows of the kit's standard cells.
"""
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

SITE_UM = 0.48
ROW_UM = 3.78
ROW_CELLS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_buf_4",
             "sg13g2_fill_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_o21ai_1", "sg13g2_tielo"]
METAL3 = (30, 0)


def small_layout():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    if not kit.exists():
        sys.exit(f"no standard cells at {kit}")
    layout = db.Layout()
    layout.read(str(kit))
    top = layout.create_cell("fingerprint_top")
    for row in range(2):
        x = 0.0
        mirror = db.DTrans.M0 if row % 2 else db.DTrans.R0
        for name in ROW_CELLS + ROW_CELLS[::-1]:
            cell = layout.cell(name)
            if cell is None:
                sys.exit(f"no cell {name} in {kit}")
            y = (row + 1) * ROW_UM if row % 2 else row * ROW_UM
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(mirror, x, y)))
            x += cell.dbbox().width()
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.delete()
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for base.gds, moved.gds, metal3.gds and flat.gds")
    parser.add_argument("--from", dest="source", help="a GDS to start from, with one top cell")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    if options.source:
        layout = db.Layout()
        layout.read(options.source)
        top = layout.top_cell()
    else:
        layout, top = small_layout()
    layout.write(str(out / "base.gds"))

    # ONE CELL MOVED BY A SITE
    # The first logic cell, never a filler, tap or decap, whose neighbours would look alike.
    moved = None
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tap", "antenna")):
            moved = instance
            break
    if moved is None:
        sys.exit(f"no standard-cell instance in {top.name}")
    name, place = moved.cell.name, moved.dcplx_trans.disp
    moved.transform(db.DTrans(SITE_UM, 0))
    layout.write(str(out / "moved.gds"))
    moved.transform(db.DTrans(-SITE_UM, 0))
    print(f"moved.gds: {name} at ({place.x:.3f}, {place.y:.3f}) um moved {SITE_UM} um east")

    # A METAL3 SHAPE
    box = top.dbbox()
    metal3 = layout.layer(*METAL3)
    shape = top.shapes(metal3).insert(db.DBox(box.left, box.bottom, box.left + 2.0, box.bottom + 0.2))
    layout.write(str(out / "metal3.gds"))
    top.shapes(metal3).erase(shape)
    print("metal3.gds: one Metal3 box added at the lower left corner")

    # FLAT COPY
    # A block's flat copy would take minutes and gigabytes, so only the small case has one.
    if options.source:
        return
    top.flatten(-1, True)
    layout.write(str(out / "flat.gds"))
    print("flat.gds: the top cell flattened")


if __name__ == "__main__":
    main()
