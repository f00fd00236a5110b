#!/usr/bin/env python3

import argparse
import statistics
import sys
from collections import defaultdict

from unit_area import unit_of

FIELDS = {"buffer": 6, "path": 10, "hop": 6, "clock": 8, "node": 5}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def plain(name):
    return name.replace("\\", "")


def read_trace(path):
    trace = {"corner": None, "buffers": {}, "paths": {}, "hops": [], "clocks": {}, "nodes": {}}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise Unreadable(f"{where}: unparsable line '{line.strip()[:80]}'")
            if kind == "buffer":
                _, name, master, area, origin, sinks = fields
                trace["buffers"][name] = {"master": master, "area": number(area, where),
                                          "origin": plain(origin), "sinks": [plain(s) for s in sinks.split()]}
            elif kind == "path":
                _, name, corner, slack, start, end, end_master, launch_pin, launch, capture_pin = fields
                if trace["corner"] not in (None, corner):
                    raise Unreadable(f"{where}: corner {corner} in a trace of {trace['corner']}")
                trace["corner"] = corner
                trace["paths"][name] = {"slack": number(slack, where), "start": plain(start), "end": plain(end),
                                        "end_master": end_master, "launch_pin": plain(launch_pin),
                                        "launch": None if launch == "-" else number(launch, where),
                                        "capture_pin": plain(capture_pin)}
            elif kind == "hop":
                _, scd, origin, hold_cells, launch_pin, capture_pin = fields
                trace["hops"].append({"scd": plain(scd), "origin": plain(origin),
                                      "hold_cells": int(number(hold_cells, where)),
                                      "launch_pin": plain(launch_pin), "capture_pin": plain(capture_pin)})
            else:
                if trace["corner"] not in (None, fields[2]):
                    raise Unreadable(f"{where}: corner {fields[2]} in a trace of {trace['corner']}")
                trace["corner"] = fields[2]
                if kind == "node":
                    _, pin, corner, late, early = fields
                    trace["nodes"][plain(pin)] = (number(late, where), number(early, where))
                    continue
                _, pin, corner, late, early, root, gates, route = fields
                trace["clocks"][plain(pin)] = {"arrival": number(late, where), "early": number(early, where),
                                               "root": root, "gates": [] if gates == "-" else plain(gates).split(),
                                               "route": [] if route == "-" else plain(route).split()}
    if trace["corner"] is None:
        raise Unreadable(f"{path}: no corner named in the trace")
    return trace


def unit(pin):
    if "/" not in pin:
        return "port"
    return unit_of(pin.rsplit("/", 1)[0] + "/")


def endpoint_kind(end, master):
    terminal = end.rsplit("/", 1)[-1] if "/" in end else end
    if master == "port":
        return "output port"
    if master.startswith("RM_IHPSG13_"):
        return "macro BIST input" if terminal.startswith("A_BIST_") else "macro input"
    if terminal == "SCD":
        return "scan SCD"
    if terminal == "D":
        return "functional D"
    return f"other {master}/{terminal.split('[')[0]}"


def subtree(clock):
    """The nearest clock gate above a clock pin, or the free tree of its clock"""
    return clock["gates"][0] if clock["gates"] else f"free {clock['root']}"


# Pessimism removal credits the late less the early arrival at the last clock pin that both
# routes share. Routes that part at the port share nothing.
def hold_skew(launch, capture, nodes):
    shared = set(capture["route"])
    credit = 0.0
    for pin in launch["route"]:
        if pin in shared:
            if pin not in nodes:
                raise Unreadable(f"clock pin {pin} has no arrival")
            late, early = nodes[pin]
            credit = late - early
            break
    return capture["arrival"] - launch["early"] - credit


def stats(values):
    if not values:
        return "n/a"
    return f"{min(values):.3f}/{statistics.mean(values):.3f}/{max(values):.3f}"


# ATTRIBUTION
# Every buffer goes to the worst hold path through it, at the corner where that path is worst.
def attribute(traces):
    names = set(traces[0]["buffers"])
    for trace in traces[1:]:
        if set(trace["buffers"]) != names:
            raise Unreadable("the corner traces list different hold cells")
    failures = []
    rows = []
    for name in sorted(names):
        buffer = traces[0]["buffers"][name]
        if not buffer["sinks"]:
            failures.append(f"{name} ({buffer['master']}) reaches no endpoint")
            continue
        timed = [(trace["paths"][name], trace) for trace in traces if name in trace["paths"]]
        if not timed:
            failures.append(f"{name} ({buffer['master']}) is on no timed hold path")
            continue
        path, trace = min(timed, key=lambda item: item[0]["slack"])
        clocks = trace["clocks"]
        if path["capture_pin"] not in clocks:
            failures.append(f"{name}: endpoint {path['end']} has no capture clock arrival ({path['capture_pin']})")
            continue
        capture_clock = clocks[path["capture_pin"]]
        if path["launch_pin"] == "port" and path["launch"] is not None:
            launch = path["launch"]
            launch_tree = "port"
            skew_for_hold = capture_clock["arrival"] - launch
        elif path["launch_pin"] in clocks:
            launch = clocks[path["launch_pin"]]["arrival"]
            launch_tree = subtree(clocks[path["launch_pin"]])
            skew_for_hold = hold_skew(clocks[path["launch_pin"]], capture_clock, trace["nodes"])
        else:
            failures.append(f"{name}: start {path['start']} has no launch clock arrival ({path['launch_pin']})")
            continue
        capture = clocks[path["capture_pin"]]["arrival"]
        kind = endpoint_kind(path["end"], path["end_master"])
        rows.append({
            "buffer": name, "area": buffer["area"], "corner": trace["corner"], "slack": path["slack"],
            "start_unit": unit(path["start"]), "end_unit": unit(path["end"]), "kind": kind,
            "mode": "shift" if kind == "scan SCD" else "functional",
            "launch": launch, "capture": capture, "skew": capture - launch, "hold_skew": skew_for_hold,
            "launch_tree": launch_tree, "capture_tree": subtree(clocks[path["capture_pin"]]),
            "past_logic": path["end"] not in buffer["sinks"],
        })
    return rows, failures


def group(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    return sorted(groups.items(), key=lambda item: -sum(row["area"] for row in item[1]))


def summary_line(label, members, width):
    area = sum(row["area"] for row in members)
    return (f"{label:<{width}} {len(members):>6} {area:>9.1f} "
            f"{stats([row['launch'] for row in members]):>20} {stats([row['capture'] for row in members]):>20} "
            f"{stats([row['skew'] for row in members]):>21} {stats([row['hold_skew'] for row in members]):>21}")


def header(label, width):
    return (f"{label:<{width}} {'cells':>6} {'area um2':>9} {'launch ns min/mean/max':>20} "
            f"{'capture ns min/mean/max':>20} {'skew ns min/mean/max':>21} {'hold skew min/mean/max':>21}")


# SCAN HOPS
# A hop is the path from one scan flop's Q to the next one's SCD, as the chains are stitched.
def hop_summary(trace):
    clocks = trace["clocks"]
    counts = defaultdict(lambda: [0, 0, []])
    for hop in trace["hops"]:
        skew = None
        if hop["launch_pin"] in clocks and hop["capture_pin"] in clocks:
            launch, capture = clocks[hop["launch_pin"]], clocks[hop["capture_pin"]]
            skew = hold_skew(launch, capture, trace["nodes"])
            if subtree(launch) == subtree(capture):
                crossing = "within one subtree"
            elif not launch["gates"] or not capture["gates"]:
                crossing = "gated and free tree"
            else:
                crossing = "between two gates"
        elif "/" not in hop["origin"] and hop["origin"] != "NULL":
            crossing = "from a port"
        else:
            crossing = "from no register (unclassified)"
        counts[crossing][0] += 1
        counts[crossing][1] += hop["hold_cells"]
        if skew is not None:
            counts[crossing][2].append(skew)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+", help="one trace a corner from flow/hold_trace.tcl")
    parser.add_argument("--release", default="build")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        traces = [read_trace(path) for path in args.traces]
        corners = [trace["corner"] for trace in traces]
        if len(set(corners)) != len(corners):
            raise Unreadable(f"corner traces repeat: {' '.join(corners)}")
        rows, failures = attribute(traces)
        fast = next((trace for trace in traces if trace["corner"] == "fast"), traces[0])
        hops = hop_summary(fast)
    except (OSError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 2
    if failures:
        for failure in failures:
            print(f"FAIL trace: {failure}")
        print(f"FAIL {len(failures)} of {len(traces[0]['buffers'])} hold cells unclassified")
        return 1

    lines = []
    total = sum(row["area"] for row in rows)
    lines.append(f"Hold cells of release {args.release}: {len(rows)} cells, {total:.1f} um2, "
                 f"corners {' '.join(corners)}")
    lines.append("Clock arrivals are late arrivals at the launch and capture clock pins at the worst corner")
    lines.append("of each path, and skew is capture less launch. Hold skew is the late capture less the early")
    lines.append("launch arrival, less the pessimism credit of the shared clock route, as the hold check sees it.")
    lines.append("A port start takes its early data arrival.")
    lines.append(f"{sum(row['past_logic'] for row in rows)} cells have their worst path pass logic after the cell.")

    sections = [
        ("BY ENDPOINT KIND AND MODE", lambda row: f"{row['kind']} ({row['mode']})", 36),
        ("BY WORST CORNER", lambda row: row["corner"], 36),
        ("BY START UNIT, END UNIT, ENDPOINT KIND AND CORNER",
         lambda row: f"{row['start_unit']} > {row['end_unit']} {row['kind']} {row['corner']}", 60),
    ]
    for title, key, width in sections:
        lines += ["", title, header("group", width)]
        lines += [summary_line(label, members, width) for label, members in group(rows, key)]

    # Shift paths between clock-gate subtrees
    shift = [row for row in rows if row["mode"] == "shift"]
    lines += ["", "SHIFT PATHS BY CLOCK SUBTREES OF LAUNCH AND CAPTURE FLOP", header("hop", 36)]

    def crossing(row):
        if row["launch_tree"] == row["capture_tree"]:
            return "within one subtree"
        if row["launch_tree"] == "port":
            return "from a port"
        if row["launch_tree"].startswith("free") or row["capture_tree"].startswith("free"):
            return "gated and free tree"
        return "between two gates"
    lines += [summary_line(label, members, 36) for label, members in group(shift, crossing)]

    lines += ["", f"SCAN HOPS OF THE CHAINS AT THE {fast['corner'].upper()} CORNER (every hop, hold cells on it)",
              f"{'hop':<36} {'hops':>6} {'hold cells':>10} {'cells/hop':>9} {'hold skew min/mean/max':>21}"]
    for label, (count, cells, skews) in sorted(hops.items()):
        lines.append(f"{label:<36} {count:>6} {cells:>10} {cells / count:>9.3f} {stats(skews):>21}")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(args.tsv, "w") as handle:
        handle.write("release\tstart_unit\tend_unit\tkind\tmode\tcorner\tcells\tarea_um2\tskew_mean_ns\thold_skew_mean_ns\n")
        for (start, end, kind, mode, corner), members in group(
                rows, lambda row: (row["start_unit"], row["end_unit"], row["kind"], row["mode"], row["corner"])):
            handle.write(f"{args.release}\t{start}\t{end}\t{kind}\t{mode}\t{corner}\t{len(members)}\t"
                         f"{sum(row['area'] for row in members):.1f}\t"
                         f"{statistics.mean(row['skew'] for row in members):.3f}\t"
                         f"{statistics.mean(row['hold_skew'] for row in members):.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
