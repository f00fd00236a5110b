#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FIGURES = ["power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"] + GROUPS
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005
CONE_DEPTH = 16

MACROS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_quarter", "u_fine_tmpl", "u_coarse_tmpl"]
UNITS = (["u_corr"] + [f"u_corr.g_lane[{lane}]" for lane in range(7)]
         + ["u_score", "u_edge", "u_ingest", "u_regs", "u_fit", "u_fit.u_regfile", "u_results", "u_mbist",
            "u_apb_bridge", "u_ctrl", "reset synchronizers"] + MACROS)
TREES = ["clk tree", "pclk tree", "scan_en tree", "spares", "antenna and filler", "unattributed"]
LABELS = {"u_corr": "u_corr outside the lanes", "u_fit": "u_fit outside u_regfile"}


class Failure(Exception):
    pass


# INPUTS
def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, fields in enumerate(csv.reader(lines[1:], delimiter="\t"), 2):
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed power figures")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: parts of {fields[0]} do not add up to its total")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def liberty_paths(folder):
    script = (folder / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*?)\]", script)
    if not found:
        raise Failure("power/power.tcl names no libraries")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_liberty(paths):
    """Cell kinds and output pins, enough to walk the netlist."""
    kinds = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                kinds[cell] = "macro" if not cell.startswith("sg13g2_") else "logic"
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(2)
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kinds[cell] = "gate"
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and kinds[cell] == "logic":
                kinds[cell] = "flop"
            elif pin and re.match(r'\s*direction\s*:\s*"?output', line):
                outputs[cell].add(pin)
    return kinds, outputs


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    components[found.group(1).replace("\\", "")] = found.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name, _, rest = stripped[2:].partition(" ")
                    current = [name.replace("\\", ""), []]
                    nets[current[0]] = current[1]
                    stripped = rest
                elif current is None or stripped.startswith(("+", "NEW")):
                    current = None
                    continue
                head = stripped.split("+")[0].split(";")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    current[1].append((instance.replace("\\", ""), pin.replace("\\", "")))
                if "+" in stripped or ";" in stripped:
                    current = None
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS")
    return components, nets


# UNITS BY NAME
def unit_of_name(name):
    if "." not in name:
        return None
    parts = name.split(".")
    head = parts[0]
    if head in ("u_core_reset", "u_apb_reset"):
        return "reset synchronizers"
    if head == "u_corr" and parts[1].startswith("g_lane["):
        return f"u_corr.{parts[1]}"
    if head == "u_fit" and parts[1] == "u_regfile":
        return "u_fit.u_regfile"
    return head if head in UNITS else None


# CONNECTIVITY
class Netlist:
    def __init__(self, components, nets, kinds, outputs):
        self.cells = components
        self.kinds = kinds
        self.drives = collections.defaultdict(list)     # instance -> nets on its outputs
        self.loads = collections.defaultdict(list)      # instance -> nets on its inputs
        self.net_driver = {}
        self.net_loads = {}
        for net, pins in nets.items():
            loads = []
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                cell = components.get(instance)
                if cell is None:
                    raise Failure(f"net {net} names {instance}, which is not placed")
                if self.is_output(cell, pin, outputs):
                    self.drives[instance].append(net)
                    self.net_driver[net] = instance
                else:
                    self.loads[instance].append(net)
                    loads.append((instance, pin))
            self.net_loads[net] = loads
        self.port_nets = {pin: net for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}

    @staticmethod
    def is_output(cell, pin, outputs):
        names = outputs.get(cell, ())
        return pin in names or pin.split("[")[0] in names

    def kind(self, instance):
        return self.kinds.get(self.cells[instance], "logic")


def trace_tree(netlist, port, passes):
    """Buffers and inverters from a port, with every register, gate or macro pin they reach."""
    net = netlist.port_nets.get(port)
    if net is None:
        raise Failure(f"port {port} is on no net")
    buffers = {}
    pending = [(net, None)]
    while pending:
        net, parent = pending.pop()
        for instance, pin in netlist.net_loads.get(net, ()):
            if netlist.kind(instance) == "logic" and passes(instance) and instance not in buffers:
                buffers[instance] = parent
                pending.extend((out, instance) for out in netlist.drives[instance])
    return buffers


def cone_units(netlist, start, unit_of, skip, forward, within=None):
    """Units of the registers that the cone of start reaches first, weighted by their count."""
    seen = {start}
    frontier = [start]
    for _ in range(CONE_DEPTH):
        reached = collections.Counter()
        following = []
        for instance in frontier:
            nets = netlist.drives[instance] if forward else netlist.loads[instance]
            for net in nets:
                if forward:
                    neighbours = [load for load, _ in netlist.net_loads.get(net, ())]
                else:
                    driver = netlist.net_driver.get(net)
                    neighbours = [driver] if driver else []
                for other in neighbours:
                    if other in seen or other in skip:
                        continue
                    seen.add(other)
                    unit = unit_of.get(other)
                    if netlist.kind(other) in ("flop", "gate", "macro"):
                        if unit and (within is None or unit.split(".")[0] == within):
                            reached[unit] += 1
                    elif within is None or (unit_of_name(other) or "").split(".")[0] in ("", within):
                        following.append(other)
        if reached:
            return reached
        if not following:
            return None
        frontier = following
    return None


# BREAKDOWN
def breakdown(folder, def_path):
    figures = read_figures(folder)
    rows = read_instances(folder)
    kinds, outputs = read_liberty(liberty_paths(folder))
    components, nets = read_def(def_path)

    absent = sorted(set(components) - set(rows))
    extra = sorted(set(rows) - set(components))
    if absent or extra:
        raise Failure(f"instances.tsv and the DEF differ: {len(absent)} placed instances have no power row "
                      f"(first {absent[:3]}), {len(extra)} rows are not placed (first {extra[:3]})")
    unknown = sorted({cell for cell in components.values() if cell not in kinds})
    if unknown:
        raise Failure(f"cells without a library: {', '.join(unknown[:5])}")

    netlist = Netlist(components, nets, kinds, outputs)
    total_mw = sum(row[4] for row in rows.values()) * 1e3
    share = {}            # instance -> list of (row, column, weight)

    # PHYSICAL CELLS AND SPARES
    for name, cell in components.items():
        if re.match(r"sg13g2_(fill|decap|antenna)", cell):
            share[name] = [("antenna and filler", "logic", 1.0)]
        elif name.startswith("spare_g"):
            share[name] = [("spares", "flops" if netlist.kind(name) == "flop" else "logic", 1.0)]

    # SCAN ENABLE TREE
    scan_tree = trace_tree(netlist, "scan_en", lambda instance: instance not in share)
    for name in scan_tree:
        share[name] = [("scan_en tree", "logic", 1.0)]
    for name in components:
        if name.startswith("scan_enable_buffer") and name not in share:
            share[name] = [("scan_en tree", "logic", 1.0)]

    # UNITS BY NAME
    unit_of = {}
    for name in components:
        unit = unit_of_name(name)
        if unit:
            unit_of[name] = unit
        elif name.startswith("spare_g"):
            unit_of[name] = "spares"

    # CLOCK TREES
    # Leaf buffers are split by the units of the registers, gates and macros on their outputs.
    # Buffers behind a clock gate belong to the clk tree as well.
    leaf_split = collections.defaultdict(float)
    gates = [name for name in components if netlist.kind(name) == "gate"]
    for port, row in (("clk", "clk tree"), ("pclk", "pclk tree")):
        buffers = trace_tree(netlist, port, lambda instance: instance not in share and "." not in instance)
        if port == "clk":
            for gate in gates:
                for net in netlist.drives[gate]:
                    for instance, _ in netlist.net_loads.get(net, ()):
                        if netlist.kind(instance) == "logic" and instance not in share and "." not in instance:
                            more = trace_tree_from(netlist, instance)
                            buffers.update({name: None for name in more if name not in buffers})
        for name in buffers:
            share[name] = [(row, "logic", 1.0)]
            sinks = collections.Counter()
            for net in netlist.drives[name]:
                for instance, _ in netlist.net_loads.get(net, ()):
                    if netlist.kind(instance) in ("flop", "gate", "macro"):
                        sinks[unit_of.get(instance, "unattributed")] += 1
                    elif instance in buffers:
                        sinks["trunk"] += 1
            power = rows[name][4] * 1e3
            if not sinks or "trunk" in sinks:
                leaf_split[(row, "trunk")] += power
            else:
                count = sum(sinks.values())
                for unit, number in sinks.items():
                    leaf_split[(row, unit)] += power * number / count

    # REGISTERS, GATES AND MACROS
    for name in components:
        if name in share:
            continue
        kind = netlist.kind(name)
        unit = unit_of.get(name)
        if kind in ("flop", "gate", "macro") and unit:
            share[name] = [(unit, {"flop": "flops", "gate": "gates", "macro": "macro"}[kind], 1.0)]

    # COMBINATIONAL CELLS
    # A cell named in a unit stays there; in u_corr and u_fit the cone decides between the lanes
    # or the register file and the rest. A cell without a unit in its name goes by its cone.
    skip = {name for name, rows_ in share.items() if rows_[0][0] in TREES or rows_[0][0].endswith("tree")}
    counts = collections.Counter()
    for name in components:
        if name in share:
            continue
        unit = unit_of.get(name)
        head = unit.split(".")[0] if unit else None
        if unit and head not in ("u_corr", "u_fit"):
            share[name] = [(unit, "logic", 1.0)]
            counts["named"] += 1
            continue
        reached = cone_units(netlist, name, unit_of, skip, True, head)
        how = "fanout"
        if not reached:
            reached = cone_units(netlist, name, unit_of, skip, False, head)
            how = "fanin"
        if not reached:
            share[name] = [(unit or "unattributed", "logic", 1.0)]
            counts["named" if unit else "unattributed"] += 1
            continue
        count = sum(reached.values())
        share[name] = [(reached_unit, "logic", number / count) for reached_unit, number in reached.items()]
        counts[how] += 1

    # TOTALS
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, parts in share.items():
        power = rows[name][4] * 1e3
        for row, column, weight in parts:
            table[row][column] += power * weight
    return figures, rows, table, leaf_split, counts, total_mw


def trace_tree_from(netlist, start):
    found = {start}
    pending = [start]
    while pending:
        instance = pending.pop()
        for net in netlist.drives[instance]:
            for load, _ in netlist.net_loads.get(net, ()):
                if netlist.kind(load) == "logic" and load not in found and "." not in load:
                    found.add(load)
                    pending.append(load)
    return found


# REPORT
def report(figures, rows, table, leaf_split, counts, total_mw):
    power = figures["power_mw"]
    lines = []
    add = lines.append

    add("POWER BY GROUP (sign-off report figures)")
    add(f"{'group':<28}{'mW':>10}{'share':>9}")
    for name in GROUPS:
        add(f"{name.replace('_power_mw', ''):<28}{figures[name]:>10.3f}{100 * figures[name] / power:>8.1f}%")
    group_sum = sum(figures[name] for name in GROUPS)
    add(f"{'sum of groups':<28}{group_sum:>10.3f}")
    add(f"{'power_mw':<28}{power:>10.3f}")
    add(f"{'of which internal':<28}{figures['internal_power_mw']:>10.3f}")
    add(f"{'of which switching':<28}{figures['switching_power_mw']:>10.3f}")
    add(f"{'of which leakage':<28}{figures['leakage_power_mw']:>10.3f}")

    negative = [(name, row) for name, row in rows.items() if row[1] < 0]
    add("")
    fillers = sum(1 for row in rows.values() if row[0].startswith("sg13g2_fill"))
    add(f"{len(rows)} instances, {fillers} of them fillers; {len(negative)} antenna or other cells have negative "
        f"internal power ({sum(row[1] for _, row in negative) * 1e12:.2f} pW in all), kept in the sums")
    add("")

    add("POWER BY UNIT (mW)")
    add("Registers, clock gates and macros go by their hierarchical names. A combinational cell named")
    add("in a unit stays there; inside u_corr and u_fit, and for cells without a unit in their name,")
    add("the cell goes to the units of the registers, clock gates or macros that its output cone")
    add("reaches first, split by their count at that depth, or else those of its input cone, or else")
    add("to the unit in its name or to unattributed. Clock buffers form the clk and pclk trees.")
    add(f"(cones: {counts['fanout']} cells by fanout, {counts['fanin']} by fanin, {counts['named']} by name "
        f"alone, {counts['unattributed']} unattributed)")
    add("")
    header = f"{'unit':<28}{'flops':>9}{'gates':>9}{'logic':>9}{'macro':>9}{'total':>10}{'share':>9}"
    add(header)
    add("-" * len(header))
    grand = 0.0
    for name in UNITS + TREES:
        columns = table.get(name, {})
        total = sum(columns.values())
        grand += total
        add(f"{LABELS.get(name, name):<28}" + "".join(f"{columns.get(column, 0.0):>9.3f}"
                                                       for column in ("flops", "gates", "logic", "macro"))
            + f"{total:>10.3f}{100 * total / power:>8.1f}%")
    unknown = set(table) - set(UNITS) - set(TREES)
    if unknown:
        raise Failure(f"rows outside the table: {sorted(unknown)}")
    add("-" * len(header))
    add(f"{'total':<28}{'':>36}{grand:>10.3f}{100 * grand / power:>8.1f}%")
    add("")

    columns = collections.defaultdict(float)
    for name, parts in table.items():
        for column, value in parts.items():
            columns[(name.endswith("tree") and name != "scan_en tree", column)] += value
    add("The report's groups against this table:")
    add(f"  clock {figures['clock_power_mw']:.3f} mW, clk and pclk trees with the clock gates "
        f"{columns[(True, 'logic')] + columns[(False, 'gates')]:.3f} mW")
    add(f"  sequential {figures['sequential_power_mw']:.3f} mW, flops {columns[(False, 'flops')]:.3f} mW")
    add(f"  macro {figures['macro_power_mw']:.3f} mW, macros {columns[(False, 'macro')]:.3f} mW")
    add("")

    add("CLOCK TREES BY THE UNITS THEIR LEAF BUFFERS DRIVE (mW)")
    for tree in ("clk tree", "pclk tree"):
        parts = {unit: value for (row, unit), value in leaf_split.items() if row == tree}
        for unit, value in sorted(parts.items(), key=lambda item: -item[1]):
            add(f"{tree:<12}{LABELS.get(unit, unit):<28}{value:>9.3f}")
    add("")

    difference = (grand - power) / power
    status = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
    add(f"CHECK {status}: units add up to {grand:.3f} mW, instances.tsv to {total_mw:.3f} mW, "
        f"power_mw {power:.3f} mW ({100 * difference:+.3f}%, at most {100 * TOLERANCE:.1f}%)")
    group_difference = (group_sum - power) / power
    group_status = "PASS" if abs(group_difference) <= TOLERANCE else "FAIL"
    add(f"CHECK {group_status}: groups add up to {group_sum:.3f} mW ({100 * group_difference:+.3f}%)")
    return lines, status == "PASS" and group_status == "PASS" and abs(total_mw - power) <= TOLERANCE * power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off run folder with report.json and power/")
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        lines, passed = report(*breakdown(args.signoff, args.def_file))
    except (Failure, OSError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
