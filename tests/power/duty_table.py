#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

MACROS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_quarter", "u_fine_tmpl", "u_coarse_tmpl"]
UNITS = (["u_ingest", "u_corr"] + [f"u_corr.g_lane[{lane}]" for lane in range(7)]
         + ["u_score", "u_edge", "u_fit", "u_fit.u_regfile", "u_regs", "u_results", "u_ctrl", "u_mbist",
            "u_apb_bridge"] + MACROS)
WORK = {
    "u_ingest": "region load (REGION)",
    "u_corr": "correlator pass (COARSE or FINE)",
    "u_score": "position in the score pipeline",
    "u_edge": "ray run",
    "u_fit": "program running",
    "u_regs": "APB access",
    "u_results": "result beat held",
    "u_ctrl": "job busy",
    "u_mbist": "memory test",
    "u_apb_bridge": "APB access (bridge)",
}
LABELS = {"u_corr": "u_corr outside the lanes", "u_fit": "u_fit outside u_regfile"}
TOP = "fre_tb.dut."


class Failure(Exception):
    pass


def unit_of(path):
    parts = path.split(".")
    if parts[0] == "u_corr" and len(parts) > 1 and parts[1].startswith("g_lane["):
        return f"u_corr.{parts[1]}"
    if parts[0] == "u_fit" and len(parts) > 1 and parts[1] == "u_regfile":
        return "u_fit.u_regfile"
    return parts[0]


# INPUTS
def read_window(path):
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Failure(f"{path}: the workload run did not pass")
    window = []
    for name in ("job_start_ns", "job_end_ns"):
        found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if len(found) != 1:
            raise Failure(f"{path}: {len(found)} lines FIGURE {name}, expected one")
        window.append(float(found[0]))
    if window[1] <= window[0]:
        raise Failure(f"{path}: job window {window} is empty")
    return window


def read_trace(path, window):
    probes = {}
    counts = None
    cycles = 0
    first = last = None
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "probe" and len(fields) == 3:
                probes[int(fields[1])] = fields[2]
                continue
            if fields[0] == "end":
                ended = True
                continue
            if len(fields) != 3 or ended:
                raise Failure(f"{path}:{number}: unparsed line")
            if counts is None:
                if sorted(probes) != list(range(len(probes))) or not probes:
                    raise Failure(f"{path}: probe list is not numbered 0 to {len(probes) - 1}")
                counts = [0] * len(probes)
            time = float(fields[1])
            bits = fields[2]
            if len(bits) != len(probes):
                raise Failure(f"{path}:{number}: {len(bits)} levels for {len(probes)} probes")
            first = time if first is None else first
            last = time
            if window[0] <= time <= window[1]:
                cycles += 1
                for index in (at for at, bit in enumerate(bits) if bit == "1"):
                    counts[index] += 1
    if not ended:
        raise Failure(f"{path}: no end line, the trace is cut short")
    if first is None or first > window[0] or last < window[1]:
        raise Failure(f"{path}: trace from {first} to {last} ns does not cover the job window {window}")
    named = {}
    for index, name in probes.items():
        if not name.startswith(TOP):
            raise Failure(f"{path}: probe {name} is outside {TOP}")
        named[name[len(TOP):]] = counts[index]
    return named, cycles


def read_netlist(path):
    """Flops per unit and, for every clock gate, the flops on its gated clock by unit."""
    text = Path(path).read_text()
    flops = {}
    gates = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()}
        if cell.startswith("sg13g2_slgcp"):
            gates[name] = pins.get("GCLK")
        elif "$_" in name and "CLK" in pins:
            flops[name] = pins["CLK"]
    if not flops or not gates:
        raise Failure(f"{path}: {len(flops)} flops and {len(gates)} clock gates found")
    by_net = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    for name, net in flops.items():
        by_net[net][unit_of(name)] += 1
        total[unit_of(name)] += 1
    driven = {}
    for name, net in gates.items():
        if not by_net.get(net):
            raise Failure(f"{path}: clock gate {name} clocks no flops")
        driven[name] = by_net[net]
    return total, driven


# TABLES
def tables(named, cycles, total, driven):
    gate_probes = {name[:-len(".duty_gate")]: count for name, count in named.items() if name.endswith(".duty_gate")}
    missing = sorted(set(driven) - set(gate_probes))
    extra = sorted(set(gate_probes) - set(driven))
    if missing or extra:
        raise Failure(f"clock gates differ between netlist and simulation: {len(missing)} without a probe "
                      f"{missing[:3]}, {len(extra)} not in the netlist {extra[:3]}")

    clocked = collections.Counter()
    gated = collections.Counter()
    for gate, units in driven.items():
        for unit, number in units.items():
            clocked[unit] += number * gate_probes[gate]
            gated[unit] += number
    memory = []
    add = memory.append
    add("MEMORY DUTY (share of clk cycles)")
    add("Enabled is the macro's enable of the port in use, used is a write or a read whose word a")
    add("requester takes from the read data register.")
    header = f"{'macro':<16}{'enabled':>9}{'write':>8}{'read':>8}{'taken':>8}{'used':>8}{'idle on':>9}"
    add(header)
    add("-" * len(header))
    warnings = []
    used = {}
    for macro in MACROS:
        enabled = named.get(f"{macro}.duty_enabled")
        write = named.get(f"{macro}.duty_write")
        read = named.get(f"{macro}.duty_read")
        if None in (enabled, write, read):
            raise Failure(f"no memory probes in {macro}")
        taken = sum(count for name, count in named.items()
                    if name.endswith(f".duty_use_{macro[2:]}"))
        if taken > read:
            warnings.append(f"{macro}: {taken} reads taken against {read} performed")
        used[macro] = write + min(taken, read)
        add(f"{macro:<16}" + "".join(f"{100 * value / cycles:>7.1f}%"
                                     for value in (enabled, write, read, taken, used[macro]))
            + f"{100 * (enabled - used[macro]) / cycles:>8.1f}%")
    memory.extend(f"NOTE {warning}" for warning in warnings)

    lines = [f"{cycles} clk cycles in the job window", ""]
    add = lines.append
    add("UNIT DUTY")
    header = f"{'unit':<26}{'work':<34}{'work':>8}{'flops':>7}{'gated':>7}{'clocked':>9}"
    add(header)
    add("-" * len(header))
    for unit in UNITS:
        head = unit.split(".")[0]
        probe = named.get(f"{head}.duty_work", used.get(head))
        work = f"{100 * probe / cycles:7.2f}%" if probe is not None else f"{'-':>8}"
        flops = total.get(unit, 0)
        if flops == 0:
            raise Failure(f"no flops of {unit} in the netlist")
        share = (clocked[unit] + (flops - gated[unit]) * cycles) / (flops * cycles)
        label = LABELS.get(unit, unit)
        description = WORK.get(head, "memory written or read word taken" if head in MACROS else "")
        if unit != head:
            description = f"as {head}"
        add(f"{label:<26}{description:<34}{work}{flops:>7}{gated[unit]:>7}{100 * share:>8.2f}%")
    others = sorted(set(total) - set(UNITS))
    if others:
        add(f"not listed: {', '.join(f'{unit} ({total[unit]} flops)' for unit in others)}")
    issue = named.get("u_fit.u_sequencer.duty_issue")
    if issue is not None:
        add(f"u_fit issues an op in {100 * issue / cycles:.1f}% of the cycles")
    add("")
    return lines + memory


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True, help="log of the workload run with its FIGURE lines")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same RTL")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--gate-duty", type=Path, help="writes each clock gate's enable duty for the power estimate")
    args = parser.parse_args()
    try:
        window = read_window(args.log)
        named, cycles = read_trace(args.trace, window)
        total, driven = read_netlist(args.netlist)
        lines = [f"job window {window[0]} to {window[1]} ns"] + tables(named, cycles, total, driven)
        if args.gate_duty:
            duties = {name[:-len(".duty_gate")]: count / cycles for name, count in named.items()
                      if name.endswith(".duty_gate")}
            args.gate_duty.write_text("".join(f"{gate} {duties[gate]:.6f}\n" for gate in sorted(driven)))
    except (Failure, OSError) as error:
        print(f"DUTY FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
