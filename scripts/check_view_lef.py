#!/usr/bin/env python3
"""Hold the abstract's pins to the committed pin file and check its obstructions."""
import argparse
import csv
import re
import sys

SIGNAL_OBSTRUCTIONS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"


def parse_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.finditer(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return width, height, pins, obstructions


def side_of(rect, width, height):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def along(side, x, y):
    return x if side in ("north", "south") else y


def union_area(rects):
    edges = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def check(lef_path, pins_path):
    width, height, pins, obstructions = parse_lef(lef_path)
    failures = []

    # SIGNAL PINS AGAINST THE PIN FILE
    with open(pins_path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["direction"] != "inout"]
    if not rows:
        failures.append(f"{pins_path}: no signal pins")
    expected = {}
    for row in rows:
        expected.setdefault(row["edge"], []).append(
            (along(row["edge"], float(row["x_um"]), float(row["y_um"])), row["name"], row["layer"]))
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"{name}: {len(pin['shapes'])} shapes, expected one")
            continue
        layer, rect = pin["shapes"][0]
        side = side_of(rect, width, height)
        found.setdefault(side, []).append((along(side, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), name, layer))
    for side in sorted(set(expected) | set(found)):
        want = [(name, layer) for _, name, layer in sorted(expected.get(side, []))]
        have = [(name, layer) for _, name, layer in sorted(found.get(side, []))]
        if want == have:
            print(f"{side}: {len(have)} pins in the pin file's order and layers")
            continue
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        if missing or extra:
            failures.append(f"{side}: pins or layers differ, pin file only {missing[:5]}, abstract only {extra[:5]}")
        else:
            first = next(index for index, pair in enumerate(want) if pair != have[index])
            failures.append(f"{side}: order differs from position {first} ({want[first][0]} against {have[first][0]})")

    # SUPPLY PINS
    supply = [rect for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for layer, rect in pin["shapes"]
              if layer == SUPPLY_LAYER]
    supply_layers = {layer for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    if not supply:
        failures.append(f"no supply pin on {SUPPLY_LAYER}")
    if supply_layers - {SUPPLY_LAYER}:
        failures.append(f"supply pins on {sorted(supply_layers - {SUPPLY_LAYER})}")

    # OBSTRUCTIONS
    die = width * height
    for layer in SIGNAL_OBSTRUCTIONS:
        rects = obstructions.get(layer, [])
        if abs(union_area(rects) - die) > 1e-3 * die:
            failures.append(f"{layer}: obstruction covers {union_area(rects):.0f} of {die:.0f} um2")
    top = obstructions.get(SUPPLY_LAYER, [])
    hits = [rect for rect in top if any(overlap(rect, pin) for pin in supply)]
    if hits:
        failures.append(f"{SUPPLY_LAYER}: {len(hits)} obstruction shapes overlap the supply pins")
    free = die - union_area(supply)
    if abs(union_area(top) - free) > 1e-3 * die:
        failures.append(f"{SUPPLY_LAYER}: obstruction covers {union_area(top):.0f} um2, the die less the supply pins is {free:.0f}")
    used = set(obstructions) | {layer for pin in pins.values() for layer, _ in pin["shapes"]}
    if FREE_LAYER in used:
        failures.append(f"{FREE_LAYER} is used by the abstract")
    if set(obstructions) - set(SIGNAL_OBSTRUCTIONS) - {SUPPLY_LAYER}:
        failures.append(f"obstructions on {sorted(set(obstructions) - set(SIGNAL_OBSTRUCTIONS) - {SUPPLY_LAYER})}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins")
    options = parser.parse_args()
    try:
        failures = check(options.lef, options.pins)
    except (OSError, ValueError, KeyError) as error:
        failures = [str(error)]
    for line in failures:
        print(f"FAIL {line}")
    print(f"abstract check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
