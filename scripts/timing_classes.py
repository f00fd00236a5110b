#!/usr/bin/env python3

import argparse
import re
import sys

# Every path into the enable of a clock-gating cell is counted as a gate enable before any
# other class is tried, so the two gate classes hold all of them and no other class holds one.
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
GATE_CLASSES = [
    ("register-file entry enables", r"^u_fit\.u_regfile\."),
    ("clock-gate enables", r""),
]

# Otherwise the first class whose pattern matches a path's startpoint or endpoint takes it.
CLASSES = [
    ("macro read", "start", r"\.u_macro/A_DOUT"),
    ("macro input", "end", r"\.u_macro/A_"),
    ("port", "start", r"^[a-z_]+(\[\d+\])?$"),
    ("port", "end", r"^[a-z_]+(\[\d+\])?$"),
    ("sequencer read address", "end", r"u_fit\.u_sequencer\.read_address"),
    ("register file write", "end", r"u_fit\.u_regfile\..*entry_q"),
    ("register file read", "end", r"u_fit\.u_regfile\..*operand_q"),
    ("sequencer", "end", r"u_fit\.u_sequencer\."),
    ("score", "end", r"u_score\."),
    ("pixel broadcast", "end", r"u_corr\."),
    ("MAC", "end", r"u_fit\.u_mac\."),
    ("divider", "end", r"u_fit\.u_divsqrt\."),
    ("ALU", "end", r"u_fit\.u_alu\."),
    ("fit cluster", "end", r"u_fit\."),
    ("edge sampler", "end", r"u_edge\."),
    ("ingest", "end", r"u_ingest\."),
]


def classify(start, end, cell):
    if CLOCK_GATE.match(cell) and end.endswith("/GATE"):
        return next(name for name, pattern in GATE_CLASSES if re.search(pattern, end))
    for name, side, pattern in CLASSES:
        if re.search(pattern, start if side == "start" else end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="lines of slack, startpoint, endpoint and its cell from flow/timing_paths.tcl")
    args = parser.parse_args()

    classes = {}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"-?\d+\.\d+", fields[0]):
                print(f"{args.paths}:{number}: unparsed line: {line.rstrip()}")
                return 2
            slack, start, end, cell = float(fields[0]), fields[1], fields[2], fields[3]
            entry = classes.setdefault(classify(start, end, cell), {"count": 0, "failing": 0, "worst": None})
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)

    print(f"{'class':<28} {'failing':>8} {'listed':>8} {'worst ns':>9}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end = entry["worst"]
        print(f"{name:<28} {entry['failing']:>8} {entry['count']:>8} {slack:>9.3f}  {start} -> {end}")
    print(f"{'all':<28} {sum(entry['failing'] for entry in classes.values()):>8} "
          f"{sum(entry['count'] for entry in classes.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
