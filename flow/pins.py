#!/usr/bin/env python3

import argparse
import re
import sys

X_TRACK = 0.48  # vertical layers
Y_TRACK = 0.42  # horizontal layers


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# NORTH EDGE, WEST TO EAST
PIXEL_PINS = bus("pix_data", 64) + ["pix_first", "pix_last", "pix_valid", "pix_ready"]
RESULT_PINS = bus("res_data", 64) + ["res_first", "res_last", "res_error", "res_valid", "res_ready"]

# WEST EDGE, NORTH TO SOUTH
APB_PINS = (["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 14)
            + bus("apb_pwdata", 32) + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "apb_irq"])
CLOCK_PINS = ["clk", "rst_n"]
TEST_PINS = (["mbist_start", "mbist_done"] + bus("mbist_fail", 7) + ["scan_mode", "scan_en"]
             + bus("scan_in", 8) + bus("scan_out", 8))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pins: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if match and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins.append(match.group(1).replace("\\", ""))
    return die, pins


def spread(names, low, high, track):
    pitch = (high - low) / len(names)
    return [(name, round(round((low + (index + 0.5) * pitch) / track) * track, 3))
            for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("settings")
    parser.add_argument("output")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die, ports = read_def(args.floorplan_def)
    x0, y0, x1, y1 = die
    planned = PIXEL_PINS + RESULT_PINS + APB_PINS + CLOCK_PINS + TEST_PINS
    missing = sorted(set(planned) - set(ports))
    extra = sorted(set(ports) - set(planned))
    if missing or extra:
        sys.exit(f"pins: ports differ from the pin plan: missing {missing}, not planned {extra}")

    middle = (x0 + x1) / 2
    corner = float(settings["pin_corner"])
    north = (spread(PIXEL_PINS, x0 + corner, middle, X_TRACK)
             + spread(RESULT_PINS, middle, x1 - corner, X_TRACK))
    # West thirds: APB in the upper third, clock and reset at mid height, test ports in the lower third.
    height = y1 - y0
    west = (spread(APB_PINS[::-1], y0 + 2 * height / 3, y1 - corner, Y_TRACK)
            + spread(CLOCK_PINS[::-1], y0 + 0.45 * height, y0 + 0.55 * height, Y_TRACK)
            + spread(TEST_PINS[::-1], y0 + corner, y0 + height / 3, Y_TRACK))

    with open(args.output, "w") as handle:
        handle.write(f"# Written by flow/pins.py from {args.floorplan_def}.\n")
        for name, x in north:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {settings['north_pin_layer']} "
                         f"-location {{{x} {y1}}} -force_to_die_boundary\n")
        for name, y in west:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {settings['west_pin_layer']} "
                         f"-location {{{x0} {y}}} -force_to_die_boundary\n")
    print(f"{len(north)} north pins, {len(west)} west pins")


if __name__ == "__main__":
    main()
