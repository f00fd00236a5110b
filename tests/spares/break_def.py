#!/usr/bin/env python3

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        head, rest = re.split(r"^(?=NETS \d+ ;$)", text, maxsplit=1, flags=re.M)
        body, self.tail = re.split(r"^(?=END NETS$)", rest, maxsplit=1, flags=re.M)
        self.head = head.splitlines(keepends=True)
        declared, body = body.split("\n", 1)
        self.nets = []
        for statement in re.findall(r"^\s*-.*?;\s*$", body, re.S | re.M):
            connections, *properties = re.split(r"\s\+\s", statement.strip(), maxsplit=1)
            words = connections.rstrip(" ;").split()
            if words[2::4] != ["("] * len(words[2::4]) or len(words) % 4 != 2:
                sys.exit(f"break_def: cannot read net {words[1]}")
            pairs = [(words[index + 1], words[index + 2]) for index in range(2, len(words), 4)]
            self.nets.append([words[1], pairs, properties[0] if properties else ""])
        if len(self.nets) != int(declared.split()[1]):
            sys.exit(f"break_def: {declared.strip()} but {len(self.nets)} nets read")

    def find(self, inst, pin):
        for entry in self.nets:
            for pair in entry[1]:
                if check_spares.unescape(pair[0]) == inst and pair[1] == pin:
                    return entry
        sys.exit(f"break_def: no net on {inst} {pin}")

    def move_pin(self, inst, pin, target):
        source = self.find(inst, pin)
        pair = next(pair for pair in source[1] if check_spares.unescape(pair[0]) == inst and pair[1] == pin)
        source[1].remove(pair)
        if target is not None:
            target[1].append(pair)

    def bypass(self, flop):
        """Join the scan net into a flop to the loads of its Q, so the chain runs past it."""
        scan_in = self.find(flop, "SCD")
        scan_out = self.find(flop, "Q")
        self.move_pin(flop, "SCD", None)
        scan_in[1] += [pair for pair in scan_out[1] if check_spares.unescape(pair[0]) != flop]
        scan_out[1][:] = [pair for pair in scan_out[1] if check_spares.unescape(pair[0]) == flop]

    def remove(self, names):
        kept = [line for line in self.head
                if not (line.lstrip().startswith("- ") and check_spares.unescape(line.split()[1]) in names)]
        removed = len(self.head) - len(kept)
        self.head = [re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", line)
                     for line in kept]
        for entry in self.nets:
            entry[1] = [pair for pair in entry[1] if check_spares.unescape(pair[0]) not in names]
        self.nets = [entry for entry in self.nets if entry[1]]
        return removed

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.head)
            handle.write(f"NETS {len(self.nets)} ;\n")
            for name, pairs, properties in self.nets:
                connections = " ".join(f"( {inst} {pin} )" for inst, pin in pairs)
                handle.write(f"    - {name} {connections}{' + ' + properties if properties else ' ;'}\n")
            handle.write(self.tail)


def spares(layout, pattern):
    names = []
    for line in layout.head:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and re.match(pattern, words[1]):
            names.append(words[1])
    if not names:
        sys.exit(f"break_def: no instance matches {pattern}")
    return names


def logic_net(layout, avoid=None):
    return next(entry for entry in layout.nets
                if check_spares.unescape(entry[0]) != avoid and not entry[0].startswith("spare_") and len(entry[1]) > 1
                and all(inst != "PIN" and not inst.startswith("spare_") for inst, _ in entry[1]))


def break_report(fault, path, broken):
    """A copy of the edit's report that names a spare the layout lacks, or leaves out a used gate."""
    with open(path) as handle:
        lines = [line.split() for line in handle]
    cells = [words for words in lines if words[:1] == ["mapped_cell"]]
    gates = [words[2] for words in cells if "_sdfrbpq_" not in words[2]]
    if not gates:
        sys.exit(f"break_def: {path} names no used gate")
    if fault == "used_name":
        rtl, name, master = cells[0][1:]
        missing = re.sub(r"^spare_g\d+_", "spare_g999_", name)
        lines.insert(lines.index(cells[-1]) + 1, ["mapped_cell", f"{rtl}_selftest", missing, master])
        print(f"{missing} named in the report as {rtl}_selftest\nexpect {missing}")
    else:
        name = gates[0]
        lines = [words for words in lines if not (words[:1] == ["mapped_cell"] and words[2] == name)
                 and not (words[:1] == ["spare_pin"] and words[1] == name)]
        print(f"{name} left out of the report\nexpect {name}")
    count = sum(words[:1] == ["mapped_cell"] for words in lines)
    with open(broken, "w") as handle:
        for words in lines:
            handle.write(f"mapped {count}\n" if words[:1] == ["mapped"] else " ".join(words) + "\n")


def weakest_group(path, plan_path, settings_path, lefs, own_bounds=False):
    """The group whose loss leaves a logic cell farthest beyond the plan's reach, or the settings' own."""
    library = check_spares.read_lef(lefs)
    parsed = check_spares.read_def(path)
    plan = check_spares.read_plan(plan_path)
    settings = check_spares.read_settings(settings_path)
    units = set(settings["spare_dense_units"])
    if own_bounds:
        plan["reach"], plan["dense_reach"] = float(settings["spare_reach"]), float(settings["spare_dense_reach"])
    members = {}
    for name in parsed["components"]:
        match = check_spares.SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    names, targets = check_spares.group_centres(parsed, library, members)
    cells = check_spares.logic_cells(parsed, library)
    points = check_spares.centres(check_spares.boxes(parsed, library, cells))
    bound = np.where(check_spares.in_units(cells, units), plan["dense_reach"], plan["reach"])
    distance = check_spares.distances(points, targets) / bound[:, None]
    order = np.argsort(distance, axis=1)
    rows = np.arange(len(cells))
    nearest, second = distance[rows, order[:, 0]], distance[rows, order[:, 1]]
    worst = [max(second[order[:, 0] == index].max(initial=0.0), nearest[order[:, 0] != index].max(initial=0.0))
             for index in range(len(names))]
    chosen = int(np.argmax(worst))
    return names[chosen], worst[chosen]


def needed_flops(path, settings_path, lefs):
    """The clk group whose flops leave a register farthest beyond its flop bound when they go."""
    library = check_spares.read_lef(lefs)
    parsed = check_spares.read_def(path)
    settings = check_spares.read_settings(settings_path)
    netlist = check_spares.Netlist(parsed, library)
    found = check_spares.registers(parsed, library, netlist)
    names = sorted(name for name, domain in found.items() if domain == "clk")
    points = check_spares.centres(check_spares.boxes(parsed, library, names))
    bound = check_spares.flop_bounds(settings, names, ["clk"] * len(names))
    flops = {}
    for name, entry in parsed["components"].items():
        match = check_spares.SPARE.match(name)
        if match and check_spares.SCAN_FLOP.match(entry[0]) and netlist.clock(name) == "clk":
            flops.setdefault(match.group(1), []).append(name)
    groups = sorted(flops)
    if len(groups) < 2:
        sys.exit(f"break_def: {len(groups)} groups with clk flops")
    nearest = np.array([check_spares.distances(points, check_spares.centres(check_spares.boxes(parsed, library, flops[group])))
                        .min(axis=1) for group in groups]) / bound[None, :]
    order = np.argsort(nearest, axis=0)
    columns = np.arange(len(names))
    first, second = nearest[order[0], columns], nearest[order[1], columns]
    worst = [second[order[0] == index].max(initial=0.0) for index in range(len(groups))]
    chosen = int(np.argmax(worst))
    return groups[chosen], worst[chosen], sorted(flops[groups[chosen]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["move", "input", "chain", "group", "reach", "flop", "clk_flops",
                                          "pclk_flops", "used_pin", "used_name", "used_drop"])
    parser.add_argument("original", help="the DEF, or for used_name and used_drop the edit's report")
    parser.add_argument("broken")
    parser.add_argument("--plan")
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--used", help="the edit's report")
    args = parser.parse_args()
    if args.fault in ("used_name", "used_drop"):
        break_report(args.fault, args.original, args.broken)
        return
    layout = Layout(args.original)

    if args.fault == "move":
        name = spares(layout, r"spare_g\d+_nand2_0$")[0]
        step = int(re.search(r"^ROW .* STEP (\d+) ", "".join(layout.head), re.M).group(1))
        for index, line in enumerate(layout.head):
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] == name:
                layout.head[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + step} ",
                                            line, count=1)
        print(f"{name} moved by {step} database units")

    elif args.fault == "input":
        name = spares(layout, r"spare_g\d+_nand2_0$")[0]
        logic = logic_net(layout)
        layout.move_pin(name, "A", logic)
        print(f"{name} A moved onto {logic[0]}")

    elif args.fault == "used_pin":
        library = check_spares.read_lef(args.lef)
        report = check_spares.read_used(args.used)
        masters = {name: master for _, name, master in report["cells"]}
        inputs = [(name, pin, net) for name, pin, net in report["pins"]
                  if name in masters and library[masters[name]]["pins"].get(pin) == "INPUT"]
        if not inputs:
            sys.exit(f"break_def: {args.used} has no spare_pin line of a used spare's input")
        name, pin, net = inputs[0]
        logic = logic_net(layout, avoid=net)
        layout.move_pin(name, pin, logic)
        print(f"{name} {pin} moved from {net} onto {logic[0]}\nexpect {name} {pin} on {check_spares.unescape(logic[0])}")

    elif args.fault == "chain":
        name = spares(layout, r"spare_g\d+_sdfrbpq_0$")[0]
        layout.bypass(name)
        print(f"{name} taken off its chain, its SCD left open")

    elif args.fault in ("flop", "clk_flops"):
        group, worst, flops = needed_flops(args.original, args.settings, args.lef)
        if worst <= 1.0:
            sys.exit(f"break_def: no group's clk flops leave a register beyond its bound (at most {worst:.3f} times)")
        if args.fault == "flop":
            flops = flops[:1]
        for flop in flops:
            layout.bypass(flop)
        layout.remove(set(flops))
        print(f"{', '.join(flops)} of group {group} taken off the chain and removed; without both, a clk register "
              f"lies at {worst:.3f} times its bound")

    elif args.fault == "pclk_flops":
        library = check_spares.read_lef(args.lef)
        netlist = check_spares.Netlist(check_spares.read_def(args.original), library)
        flops = [name for name in spares(layout, r"spare_g\d+_sdfrbpq_\d+$")
                 if netlist.clock(check_spares.unescape(name)) == "pclk"]
        if not flops:
            sys.exit("break_def: no pclk spare flop")
        for flop in flops:
            layout.bypass(flop)
        layout.remove(set(flops))
        print(f"{len(flops)} pclk spare flops taken off the chain and removed ({', '.join(flops)})")

    else:
        group, worst = weakest_group(args.original, args.plan, args.settings, args.lef, args.fault == "reach")
        if worst <= 1.0:
            sys.exit(f"break_def: no single group leaves a cell beyond the reach (at most {worst:.3f} times)")
        names = set(spares(layout, rf"spare_{group}_"))
        for flop in sorted(name for name in names if "_sdfrbpq_" in name):
            layout.bypass(flop)
        removed = layout.remove(names)
        print(f"group {group} removed ({removed} cells), leaving a cell at {worst:.3f} times the "
              f"{'settings' if args.fault == 'reach' else 'plan'}' reach")

    layout.write(args.broken)


if __name__ == "__main__":
    main()
