#!/usr/bin/env python3
"""Print the wall time of each stage of a from-empty build, from its logs and the sign-off report."""
import argparse
import json
import sys
from pathlib import Path

# Stage logs in the order that make runs them.
STAGES = [
    ("synthesis", "flow/logs/synth.log"),
    ("measure", "flow/logs/measure.log"),
    ("floorplan", "flow/logs/1_floorplan.log"),
    ("pins", "flow/logs/2_pins.log"),
    ("power grid", "flow/logs/3_grid.log"),
    ("scan swap", "flow/logs/4_scan_swap.log"),
    ("global placement", "flow/logs/5_global_place.log"),
    ("scan stitch", "flow/logs/6_scan_stitch.log"),
    ("scan_en tree", "flow/logs/6_scan_enable.log"),
    ("detailed placement", "flow/logs/7_placed.log"),
    ("clock tree", "flow/logs/8_cts.log"),
    ("global route", "flow/logs/9_global_route.log"),
    ("detailed route", "flow/logs/10_routed.log"),
    ("finish", "flow/logs/11_finish.log"),
]


def minutes(seconds):
    return f"{seconds / 60:6.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="the build folder")
    parser.add_argument("--start", type=float, required=True, help="epoch seconds when make started")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's output folder")
    args = parser.parse_args()

    previous = args.start
    rows = []
    for name, log in STAGES:
        path = args.build / log
        if not path.exists():
            sys.exit(f"stage_times: no log {path}")
        end = path.stat().st_mtime
        rows.append((name, end - previous))
        previous = end

    report_path = args.signoff / "report.json"
    if not report_path.exists():
        sys.exit(f"stage_times: no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    # Each check's seconds count from the start of the sign-off run to its end.
    length = max(check.get("seconds") or 0 for check in report["checks"].values())
    signoff_start = report_path.stat().st_mtime - length
    rows.append(("GDS, views and own checks", signoff_start - previous))
    rows.append(("sign-off command", length))

    for name, seconds in rows:
        print(f"{name:28s} {minutes(seconds)} min")
    print(f"{'total':28s} {minutes(report_path.stat().st_mtime - args.start)} min")


if __name__ == "__main__":
    main()
