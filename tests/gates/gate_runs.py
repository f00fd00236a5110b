#!/usr/bin/env python3
"""Runs of the clock-gate bench over the own bench's plusargs, and their idle and busy table."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CHECKED = re.compile(r"^gate (\S+): (\d+) idle cycles checked, (\d+) busy, (\d+) errors$")


def run_name(plusargs):
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(value if key == "test" else f"{key}{value}")
    return "_".join(words)


def bench_runs(design):
    """Name and plusargs of each run of the design's own bench, in its order."""
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        name = run_name(plusargs)
        if not name or any(name == known for known, _ in runs):
            sys.exit(f"run name '{name}' of '{plusargs}' is empty or taken")
        runs.append((name, plusargs))
    if not runs:
        sys.exit(f"{design} lists no bench runs")
    return runs


def report(problems):
    for problem in problems:
        print(problem)
    return 1 if problems else 0


def list_runs(args):
    runs = bench_runs(args.design)

    # longest first, by the last time a run took
    def last_seconds(run):
        record = Path(args.logs) / f"{run[0]}.seconds"
        return -float(record.read_text()) if record.exists() else 0.0

    for name, plusargs in sorted(runs, key=last_seconds):
        print(name, plusargs)


def read_counts(log):
    counts = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = CHECKED.match(line)
        if match:
            counts[match[1]] = (int(match[2]), int(match[3]), int(match[4]))
    return counts


def table(args):
    runs = [name for name, _ in bench_runs(args.design)]
    gates = args.gates
    failures = []

    # idle and busy edges per gate and run
    counts = {}
    for name in runs:
        log = Path(args.logs) / f"{name}.log"
        if not log.exists():
            failures.append(f"no log of run {name}")
            continue
        counts[name] = read_counts(log)
        for gate in gates:
            if gate not in counts[name]:
                failures.append(f"gate {gate} has no counts in run {name}")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate"] + [f"{name} {side}" for name in runs for side in ("idle", "busy")]
                        + ["idle", "busy"])
        for gate in gates:
            row = [gate]
            for name in runs:
                idle, busy, _ = counts.get(name, {}).get(gate, (0, 0, 0))
                row += [idle, busy]
            row += [sum(row[1::2]), sum(row[2::2])]
            writer.writerow(row)

    # summary
    idle_total = {gate: sum(counts.get(name, {}).get(gate, (0, 0, 0))[0] for name in runs) for gate in gates}
    busy_total = {gate: sum(counts.get(name, {}).get(gate, (0, 0, 0))[1] for name in runs) for gate in gates}
    errors = sum(entry[2] for run in counts.values() for entry in run.values())
    never_busy = [gate for gate in gates if busy_total[gate] == 0]
    for gate in gates:
        if idle_total[gate] == 0:
            failures.append(f"gate {gate} is checked in no idle edge of any run")
    print(f"{len(gates)} gates over {len(runs)} runs: {sum(idle_total.values())} idle and "
          f"{sum(busy_total.values())} busy edges checked, {errors} errors, table in {args.csv}")
    for name in runs:
        if name in counts:
            print(f"  {name}: {sum(entry[0] for entry in counts[name].values())} idle, "
                  f"{sum(entry[1] for entry in counts[name].values())} busy")
    print(f"{len(never_busy)} gates with no busy edge in any run" + (":" if never_busy else ""))
    for gate in never_busy:
        print(f"  {gate}")
    return report(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="name and plusargs of each run, longest first")
    listing.add_argument("design")
    listing.add_argument("logs", help="folder whose NAME.seconds give each run's last time")
    tabling = commands.add_parser("table", help="idle and busy edges of each gate in each run")
    tabling.add_argument("design")
    tabling.add_argument("logs")
    tabling.add_argument("csv")
    tabling.add_argument("gates", nargs="+")
    args = parser.parse_args()
    if args.command == "list":
        list_runs(args)
        return 0
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
