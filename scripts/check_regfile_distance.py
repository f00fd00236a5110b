#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_floorplan import MACRO_LEFS, Unreadable, read_def, read_lef

LIMIT_UM = 450.0
ENTRY = re.compile(r"u_regfile[./].*entry_q")
OPERAND = re.compile(r"u_regfile[./].*operand_q")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)|RM_IHPSG13")


def center(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    args = parser.parse_args()

    try:
        library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        sizes, directions = read_lef(
            [os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
            + [os.path.join(library, "sg13g2_sram", "lef", f"{name}.lef") for name in MACRO_LEFS])
        layout = read_def(args.placed_def)
    except (OSError, KeyError, ValueError, AttributeError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 2
    components = layout["components"]

    # CONNECTIVITY
    net_of = {}
    driver = {}
    for net, pairs in layout["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            if directions.get((components[inst]["master"], pin)) == "OUTPUT":
                driver[net] = inst
    inputs = {}
    for (inst, pin), net in net_of.items():
        if directions.get((components[inst]["master"], pin)) == "INPUT":
            inputs.setdefault(inst, []).append(net)

    # FAN-IN OF EACH OPERAND FLOP
    # Walk back from D through logic to the first flops, and keep the register-file entries.
    entries = [name for name in components if ENTRY.search(name)]
    operands = [name for name in components if OPERAND.search(name)]
    pairs = []
    unfed = []
    for operand in operands:
        start = net_of.get((operand, "D"))
        seen, frontier, found = set(), [start] if start else [], set()
        while frontier:
            following = []
            for net in frontier:
                source = driver.get(net)
                if source is None or source in seen:
                    continue
                seen.add(source)
                if SEQUENTIAL.match(components[source]["master"]):
                    if ENTRY.search(source):
                        found.add(source)
                    continue
                following.extend(inputs.get(source, []))
            frontier = following
        if not found:
            unfed.append(operand)
        pairs.extend((entry, operand) for entry in found)

    if not entries or not operands or not pairs:
        print(f"FAIL regfile: {len(entries)} entry flops, {len(operands)} operand flops, "
              f"{len(pairs)} entry-to-operand paths found")
        return 1

    # DISTANCES
    worst = (0.0, None, None)
    over = []
    for entry, operand in pairs:
        (x0, y0), (x1, y1) = center(components[entry], sizes), center(components[operand], sizes)
        distance = abs(x0 - x1) + abs(y0 - y1)
        if distance > worst[0]:
            worst = (distance, entry, operand)
        if distance > LIMIT_UM:
            over.append((distance, entry, operand))
    fed = {entry for entry, _ in pairs}
    print(f"{len(operands)} operand flops fed by {len(fed)} of {len(entries)} entry flops over {len(pairs)} paths")
    print(f"longest: {worst[0]:.1f} um from {worst[1]} to {worst[2]}")
    for distance, entry, operand in sorted(over, reverse=True)[:20]:
        print(f"  {distance:.1f} um  {entry} -> {operand}")
    passed = not over and not unfed and len(fed) == len(entries)
    print(f"{'PASS' if passed else 'FAIL'} regfile distance: {len(over)} paths over {LIMIT_UM:.0f} um, "
          f"{len(unfed)} operand flops fed by no entry, {len(entries) - len(fed)} entry flops that feed no operand")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
