#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from check_floorplan import MACRO_LEFS, Unreadable, read_def, read_lef

# Cells that the layout adds carry no unit in their names.
ADDED = [
    ("clock tree", r"^(clkbuf|clkload|macro_clock_buffer)"),
    ("scan enable tree", r"^scan_enable_buffer"),
    ("spares", r"^spare_g"),
    ("hold buffers", r"^(hold|dlygate)"),
    ("port buffers", r"^(input|output)\d+"),
    ("antenna cells", r"^ANTENNA"),
]
SKIPPED = re.compile(r"sg13g2_(fill|decap)")


def unit_of(name):
    match = re.match(r"(u_\w+)[./]", name)
    if match:
        return match.group(1)
    for label, pattern in ADDED:
        if re.search(pattern, name):
            return label
    return "top and repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan_json", help="the floorplan's record, for the core area")
    args = parser.parse_args()

    try:
        library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        sizes, _ = read_lef([os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                            + [os.path.join(library, "sg13g2_sram", "lef", f"{name}.lef") for name in MACRO_LEFS])
        layout = read_def(args.def_file)
        with open(args.plan_json) as handle:
            core = json.load(handle)["core"]
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 2

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    units = {}
    for name, component in layout["components"].items():
        if SKIPPED.match(component["master"]):
            continue
        if component["master"] not in sizes:
            print(f"FAIL read: no LEF size for {component['master']}")
            return 2
        width, height = sizes[component["master"]]
        entry = units.setdefault(unit_of(name), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height

    print(f"{'unit':<20} {'cells':>7} {'area um2':>11} {'of core':>8}")
    for unit in sorted(units):
        cells, area = units[unit]
        print(f"{unit:<20} {cells:>7} {area:>11.1f} {area / core_area:>8.4f}")
    cells = sum(entry[0] for entry in units.values())
    area = sum(entry[1] for entry in units.values())
    print(f"{'all':<20} {cells:>7} {area:>11.1f} {area / core_area:>8.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
