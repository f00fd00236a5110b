#!/usr/bin/env python3

import argparse
import json
import re
import sys

import numpy as np

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|filler)")


def read_cells(path):
    cells = []
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = PLACED.match(line)
                if match and not PHYSICAL.match(match.group(2)) and not match.group(1).startswith("spare_"):
                    cells.append((match.group(1), int(match.group(3)), int(match.group(4))))
    if units is None or not cells:
        sys.exit(f"spare_reference: no units or no placed cells in {path}")
    return [(name, x / units, y / units) for name, x, y in cells]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="release and stage that the DEF comes from")
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("--bridge", default="u_apb_bridge")
    parser.add_argument("--bin", type=float, default=40.0)
    parser.add_argument("--min-cells", type=int, default=2)
    args = parser.parse_args()

    cells = read_cells(args.def_file)
    reference = {
        "generated": f"by scripts/spare_reference.py from {args.source}; do not edit",
        "bin_um": args.bin,
        "units": {},
    }

    # BINS
    # The bins that hold cells, of the whole block and of each unit that takes the tighter reach
    def bins_of(points):
        keys, counts = np.unique(np.floor(points / args.bin).astype(int), axis=0, return_counts=True)
        return [[round(float(key[0] * args.bin), 2), round(float(key[1] * args.bin), 2)]
                for key, count in zip(keys, counts) if count >= args.min_cells]

    points = np.array([(x, y) for name, x, y in cells])
    reference["block"] = {"cells": len(points), "bins": bins_of(points)}
    print(f"block: {len(points)} cells in {len(reference['block']['bins'])} bins of {args.bin:g} um")
    for unit in args.unit:
        points = np.array([(x, y) for name, x, y in cells if name.startswith(unit + ".")])
        if len(points) == 0:
            sys.exit(f"spare_reference: no cell of {unit}")
        reference["units"][unit] = {"cells": len(points), "bins": bins_of(points)}
        print(f"{unit}: {len(points)} cells in {len(reference['units'][unit]['bins'])} bins of {args.bin:g} um")

    # APB BRIDGE
    points = np.array([(x, y) for name, x, y in cells if name.startswith(args.bridge + ".")])
    if len(points) == 0:
        sys.exit(f"spare_reference: no cell of {args.bridge}")
    low = np.percentile(points, 2, axis=0)
    high = np.percentile(points, 98, axis=0)
    reference["bridge"] = [round(float(value), 2) for value in (*low, *high)]
    print(f"{args.bridge}: {len(points)} cells, x {low[0]:.0f} to {high[0]:.0f} um, y {low[1]:.0f} to {high[1]:.0f} um")

    with open(args.output, "w") as handle:
        text = json.dumps(reference, indent=1)
        handle.write(re.sub(r"\[\s+([-\d.]+),\s+([-\d.]+)\s+\]", r"[\1, \2]", text) + "\n")


if __name__ == "__main__":
    main()
