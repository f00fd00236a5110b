#!/usr/bin/env python3
"""Compare the port figures of a Liberty view with those of the routed design at one corner."""
import argparse
import csv
import math
import sys


def load(path):
    figures = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "figure", "slack_ns"]:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            value = row["slack_ns"]
            if value != "none":
                value = float(value)
                if not math.isfinite(value):
                    raise ValueError(f"{path}: {row['port']} {row['figure']} is {value}")
            figures[(row["port"], row["figure"])] = value
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def compare(corner, design, model, tolerance):
    failures = []
    worst = (0.0, None)
    for key in sorted(set(design) | set(model)):
        port, figure = key
        if key not in model:
            failures.append(f"{corner}: {port} {figure} is missing from the Liberty view")
            continue
        if key not in design:
            failures.append(f"{corner}: {port} {figure} is in the Liberty view only")
            continue
        routed, view = design[key], model[key]
        if routed == "none" or view == "none":
            if routed != view:
                failures.append(f"{corner}: {port} {figure} is timed on one side only (design {routed}, view {view})")
            continue
        difference = view - routed
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            failures.append(f"{corner}: {port} {figure} slack {view:+.4f} ns in the view, {routed:+.4f} ns routed")
    return worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "DESIGN_CSV", "MODEL_CSV"))
    options = parser.parse_args()

    failed = []
    for name, design_path, model_path in options.corner:
        try:
            design, model = load(design_path), load(model_path)
        except (OSError, ValueError) as error:
            failed.append(f"{name}: {error}")
            continue
        (difference, key), failures = compare(name, design, model, options.tolerance)
        timed = sum(value != "none" for value in design.values())
        where = f"{key[0]} {key[1]}" if key else "none"
        print(f"{name}: {timed} port figures, worst difference {difference * 1000:+.1f} ps at {where}")
        failed += failures

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"view timing check failed: {len(failed)} figures beyond {options.tolerance * 1000:.0f} ps or missing")
        return 1
    print(f"view timing check passed within {options.tolerance * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
