#!/usr/bin/env python3

import argparse
import json
import re
import sys

import numpy as np

import check_floorplan

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|filler)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SCAN_FLOP = check_floorplan.SCAN_FLOP
MUX = re.compile(r"sg13g2_mux2_\d+$")
SPARE = re.compile(r"spare_(g\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_g\d{3}_tie\d+$")
RELEASED = {"clk": "u_core_reset.core_stage", "pclk": "u_apb_reset.released"}
RECORD_HEADER = ["name", "master", "x", "y", "orient", "group", "domain"]
SHOWN = 3


class Unreadable(Exception):
    pass


# READERS
def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef(paths):
    library = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: {match.group(1)} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            library[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": kind.group(1), "pins": pins}
    if not library:
        raise Unreadable(f"no cells in {paths}")
    return library


def statements(lines, first, connections_only):
    """The statements of one DEF section as tokens, for nets only those before the first property."""
    tokens, open_statement, properties = [], False, False
    for line in lines:
        if line.startswith("END "):
            if line.split()[1] != first or open_statement:
                raise Unreadable(f"{first} ends inside a statement")
            return
        if not open_statement:
            tokens, open_statement, properties = [], True, False
        if not properties:
            words = line.split()
            if connections_only and "+" in words:
                words = words[:words.index("+")]
                properties = True
            tokens += words
        if line.rstrip().endswith(";"):
            open_statement = False
            yield tokens
    raise Unreadable(f"no END {first}")


def read_def(path):
    layout = {"components": {}, "ports": {}, "nets": {}}
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                counts[words[0]] = int(words[1])
                reader = {"COMPONENTS": component, "PINS": port, "NETS": net}[words[0]]
                for tokens in statements(handle, words[0], words[0] == "NETS"):
                    reader(layout, tokens)
    for name, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if name not in counts:
            raise Unreadable(f"{path} has no {name} section")
        if len(layout[key]) != counts[name]:
            raise Unreadable(f"{path}: {name} declares {counts[name]} but holds {len(layout[key])}")
    if "units" not in layout:
        raise Unreadable(f"{path} has no UNITS")
    return layout


def unescape(name):
    return name.replace("\\", "")


def component(layout, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"component: {' '.join(tokens[:6])}")
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(tokens))
    layout["components"][unescape(tokens[1])] = (
        tokens[2], place.group(1) if place else "UNPLACED", int(place.group(2)) if place else None,
        int(place.group(3)) if place else None, place.group(4) if place else None)


def port(layout, tokens):
    text = " ".join(tokens)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    if len(tokens) < 2 or tokens[0] != "-" or not direction:
        raise Unreadable(f"pin: {text[:80]}")
    layout["ports"][unescape(tokens[1])] = direction.group(1)


def net(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"net: {' '.join(tokens[:6])}")
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable(f"net {tokens[1]}: {' '.join(tokens[index:index + 6])}")
        pairs.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
    layout["nets"][unescape(tokens[1])] = pairs


def read_record(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != RECORD_HEADER:
        raise Unreadable(f"{path}: header is not {' '.join(RECORD_HEADER)}")
    record = {}
    for row in rows[1:]:
        if len(row) != len(RECORD_HEADER) or row[6] not in RELEASED or row[0] in record:
            raise Unreadable(f"{path}: {' '.join(row)}")
        record[row[0]] = {"master": row[1], "x": int(row[2]), "y": int(row[3]), "orient": row[4],
                          "group": row[5], "domain": row[6]}
    return record


def read_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    for group in plan["groups"]:
        if group["domain"] not in RELEASED:
            raise Unreadable(f"{path}: group {group['name']} has domain {group['domain']}")
    for group in plan["groups"]:
        group.setdefault("flops", True)
    return {"groups": {group["name"]: group for group in plan["groups"]},
            "reach": float(plan["plan_reach_um"]), "dense_reach": float(plan["plan_dense_reach_um"]),
            "dense_zones": np.array(plan["dense_zones"], float).reshape(-1, 4)}


def read_used(path):
    declared, cells, pins = None, [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["mapped"] and len(words) == 2:
                declared = int(words[1])
            elif words[:1] == ["mapped_cell"]:
                if len(words) != 4:
                    raise Unreadable(f"{path}: {line.strip()}")
                cells.append((words[1], unescape(words[2]), words[3]))
            elif words[:1] == ["spare_pin"]:
                if len(words) != 4:
                    raise Unreadable(f"{path}: {line.strip()}")
                pins.append((unescape(words[1]), words[2], unescape(words[3])))
    if declared is None or declared != len(cells):
        raise Unreadable(f"{path}: {len(cells)} mapped_cell lines, but the report declares mapped {declared}")
    return {"cells": cells, "pins": pins}


# NETLIST
class Netlist:
    def __init__(self, layout, library):
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.net_of, self.drivers, self.loads, self.outputs = {}, {}, {}, {}
        unknown = sorted({entry[0] for entry in self.components.values()} - set(library))
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:SHOWN])}")
        for name, pairs in self.nets.items():
            for inst, pin in pairs:
                if inst == "PIN":
                    direction = layout["ports"].get(pin)
                    if direction is None:
                        raise Unreadable(f"net {name} names no port {pin}")
                    if direction != "INPUT":
                        self.net_of[(inst, pin)] = name
                        self.outputs.setdefault(name, set()).add(pin)
                        continue
                    output = True
                else:
                    if inst not in self.components:
                        raise Unreadable(f"net {name} names no instance {inst}")
                    direction = library[self.components[inst][0]]["pins"].get(pin)
                    if direction is None:
                        raise Unreadable(f"net {name}: {self.components[inst][0]} has no pin {pin}")
                    output = direction == "OUTPUT"
                self.net_of[(inst, pin)] = name
                (self.drivers if output else self.loads).setdefault(name, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def upstream(self, net, gates=False):
        """The driver behind buffers, inverters and, if asked, clock gates, and the nets passed with their parity."""
        passed, parity = [], 0
        for _ in range(64):
            if net is None:
                return ("open", None), passed
            passed.append((net, parity))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"{len(drivers)} drivers", net), passed
            inst, pin = drivers[0]
            if inst == "PIN":
                return ("port", pin), passed
            master = self.master(inst)
            if BUFFER.match(master):
                net = self.net_of.get((inst, "A"))
            elif INVERTER.match(master):
                net, parity = self.net_of.get((inst, "A")), parity ^ 1
            elif gates and CLOCK_GATE.match(master):
                net = self.net_of.get((inst, "CLK"))
            else:
                return ("cell", inst), passed
        return ("loop", net), passed

    def clock(self, inst):
        (kind, where), _ = self.upstream(self.net_of.get((inst, "CLK")), gates=True)
        return where if kind == "port" else None

    # Forward through buffers and inverter pairs, as the floorplan check follows its chains.
    buffered = check_floorplan.Netlist.buffered


# GEOMETRY
def boxes(layout, library, names):
    scale = layout["units"]
    result = np.empty((len(names), 4))
    for row, name in enumerate(names):
        master, status, x, y, orient = layout["components"][name]
        if status == "UNPLACED":
            raise Unreadable(f"{name} is not placed")
        width, height = library[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[row] = (x / scale, y / scale, x / scale + width, y / scale + height)
    return result


def centres(box):
    return np.column_stack(((box[:, 0] + box[:, 2]) / 2, (box[:, 1] + box[:, 3]) / 2))


def distances(points, targets):
    return (np.abs(points[:, None, 0] - targets[None, :, 0])
            + np.abs(points[:, None, 1] - targets[None, :, 1]))


def in_units(cells, units):
    return np.array([name.split(".")[0] in units for name in cells])


def logic_cells(layout, library):
    return [name for name, entry in layout["components"].items()
            if library[entry[0]]["class"] == "CORE" and not PHYSICAL.match(entry[0])
            and not name.startswith("spare_")]


def group_centres(layout, library, members):
    if not members:
        raise Unreadable("no spare groups")
    names = sorted(members)
    points = np.array([[box[:, 0].min(), box[:, 1].min(), box[:, 2].max(), box[:, 3].max()]
                       for box in (boxes(layout, library, members[group]) for group in names)])
    return names, centres(points)


# REGISTERS
# Every standard-cell flop outside the spare groups, by the clock port behind its clock gates.
def registers(layout, library, netlist):
    found = {}
    for name, entry in layout["components"].items():
        master = entry[0]
        if (name.startswith("spare_") or library[master]["class"] != "CORE" or CLOCK_GATE.match(master)
                or "CLK" not in library[master]["pins"]):
            continue
        found[name] = netlist.clock(name)
    return found


def flop_bounds(settings, names, domains):
    reach = dict(zip(settings["spare_flop_reach"][0::2], map(float, settings["spare_flop_reach"][1::2])))
    dense = in_units(names, set(settings["spare_dense_units"]))
    bound = np.array([reach[domain] for domain in domains], float)
    return np.where(dense, np.minimum(bound, float(settings["spare_flop_dense_reach"])), bound)


class Check:
    def __init__(self, known):
        self.known = set(known)
        self.seen = set()
        self.failed = 0

    def item(self, name, passed, detail, forced=False):
        """A known miss fails without counting, and counts once it passes, so the list stays true."""
        self.seen.add(name)
        if name in self.known and not forced:
            if not passed:
                print(f"FAIL {name}: known miss, {detail}")
                return
            passed, detail = False, f"listed as a known miss but passes, {detail}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def run(self, name, test, *inputs):
        try:
            self.item(name, *test(*inputs))
        except (KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
            self.item(name, False, f"could not be checked ({type(error).__name__}: {error})", forced=True)

    def note(self, name, test, *inputs):
        try:
            print(f"INFO {name}: {test(*inputs)[1]}")
        except (KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
            self.item(name, False, f"could not be reported ({type(error).__name__}: {error})", forced=True)

    def finish(self):
        for name in sorted(self.known - self.seen if "read" not in self.seen else ()):
            self.item(name, False, "listed as a known miss, but no item has this name", forced=True)
        print(f"{'FAILED' if self.failed else 'PASSED'}: {self.failed} of the items above failed")
        return 1 if self.failed else 0


def shown(items):
    items = list(items)
    if not items:
        return "none"
    return ", ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def kind(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


# ITEMS
def check_groups(spec, plan, layout):
    expected = {}
    for number in range(spec["count"]):
        group = f"g{number:03d}"
        flops = group in plan["groups"] and plan["groups"][group]["flops"]
        for master, count in spec["composition"] + [(spec["tie"], spec["ties"])]:
            if SCAN_FLOP.match(master) and not flops:
                continue
            for index in range(count):
                expected[f"spare_{group}_{kind(master)}_{index}"] = (group, master)
    present = {name: entry[0] for name, entry in layout["components"].items() if name.startswith("spare_")}
    stray = sorted(set(present) - set(expected))
    missing = sorted(set(expected) - set(present))
    wrong = sorted(name for name in set(present) & set(expected) if present[name] != expected[name][1])
    groups = {group for name, (group, _) in expected.items() if name in present}
    short = sorted({expected[name][0] for name in missing + wrong})
    per_group = sum(count for _, count in spec["composition"]) + spec["ties"]
    flop_count = sum(count for master, count in spec["composition"] if SCAN_FLOP.match(master))
    with_flops = sum(group["flops"] for group in plan["groups"].values())
    return (not stray and not missing and not wrong,
            f"{len(groups)} groups (want {spec['count']}), {with_flops} with flops ({per_group} cells) and "
            f"{len(groups) - with_flops} without ({per_group - flop_count} cells), {len(short)} groups "
            f"short or with a wrong master ({shown(short)}), missing {shown(missing)}, "
            f"wrong master {shown(wrong)}, other spare_* instances {shown(stray)}")


def check_inserted(record, plan, layout):
    components = layout["components"]
    spares = {name for name in components if name.startswith("spare_")}
    absent = sorted(set(record) - spares)
    unrecorded = sorted(spares - set(record))
    differ, loose, domains = [], [], {}
    for name in sorted(spares & set(record)):
        master, status, x, y, orient = components[name]
        entry = record[name]
        if (master, x, y, orient) != (entry["master"], entry["x"], entry["y"], entry["orient"]):
            differ.append(f"{name} {master} ({x} {y}) {orient}")
        if status != "FIXED":
            loose.append(f"{name} {status}")
        match = SPARE.match(name)
        if not match or match.group(1) != entry["group"]:
            differ.append(f"{name} in group {entry['group']}")
        domains.setdefault(entry["group"], set()).add(entry["domain"])
    unplanned = sorted(group for group, found in domains.items()
                       if group not in plan["groups"] or found != {plan["groups"][group]["domain"]})
    return (bool(spares) and not absent and not unrecorded and not differ and not loose and not unplanned,
            f"{len(spares & set(record))} spares checked against the record: {len(differ)} differ "
            f"({shown(differ)}), {len(loose)} not FIXED ({shown(loose)}), record lines without an instance "
            f"{shown(absent)}, instances without a record line {shown(unrecorded)}, "
            f"groups whose domain is not the planned one {shown(unplanned)}")


# The plan holds the tighter bound only inside the zones that it was given, so a unit's cell
# placed outside them counts against the general bound there.
def reach_detail(layout, library, members, dense_units, bound, dense_bound, zones=None):
    cells = logic_cells(layout, library)
    names, targets = group_centres(layout, library, members)
    points = centres(boxes(layout, library, cells))
    distance = distances(points, targets).min(axis=1)
    dense = in_units(cells, dense_units)
    if zones is not None:
        dense &= ((points[:, None, 0] >= zones[None, :, 0]) & (points[:, None, 0] <= zones[None, :, 2])
                  & (points[:, None, 1] >= zones[None, :, 1]) & (points[:, None, 1] <= zones[None, :, 3])).any(axis=1)
    passed = True
    parts = []
    for label, mask, limit in (("logic", np.ones(len(cells), bool), bound),
                               ("dense-unit", dense, dense_bound)):
        if not mask.any():
            raise Unreadable(f"no {label} cells")
        beyond = int((distance[mask] > limit).sum())
        worst = int(np.flatnonzero(mask)[distance[mask].argmax()])
        passed &= beyond == 0
        parts.append(f"{beyond} of {int(mask.sum())} {label} cells beyond {limit:.1f} um "
                     f"(worst {distance[worst]:.1f} um at {cells[worst]})")
    return passed, f"{len(names)} groups, " + ", ".join(parts)


# A spare flop counts for the domain of the port that clocks it, whatever its record says, so
# that a flop wired to the wrong clock leaves its registers uncovered.
def flop_reach(settings, layout, library, netlist):
    found = registers(layout, library, netlist)
    names = sorted(found)
    domains = [found[name] for name in names]
    bound = flop_bounds(settings, names, [domain or "clk" for domain in domains])
    points = centres(boxes(layout, library, names))
    dense = in_units(names, set(settings["spare_dense_units"]))
    flops = [name for name, entry in layout["components"].items()
             if name.startswith("spare_") and SCAN_FLOP.match(entry[0])]
    flop_domain = [netlist.clock(name) for name in flops]
    flop_points = centres(boxes(layout, library, flops)) if flops else np.empty((0, 2))
    orphans = [name for name, domain in zip(names, domains) if domain not in RELEASED]
    passed = not orphans
    parts = []
    for domain in RELEASED:
        mask = np.array([item == domain for item in domains])
        targets = flop_points[[item == domain for item in flop_domain]]
        if not mask.any():
            raise Unreadable(f"no {domain} registers")
        if len(targets) == 0:
            passed = False
            parts.append(f"{domain}: no spare flop for {int(mask.sum())} registers")
            continue
        distance = distances(points[mask], targets).min(axis=1)
        limit = bound[mask]
        beyond = distance > limit
        passed &= not beyond.any()
        worst = int(np.argmax(distance - limit))
        label = names[int(np.flatnonzero(mask)[worst])]
        summary = [f"{domain}: {len(targets)} spare flops, {int(beyond.sum())} of {int(mask.sum())} registers "
                   f"beyond {', '.join(f'{value:g}' for value in sorted(set(limit), reverse=True))} um "
                   f"(worst {distance[worst]:.1f} um against {limit[worst]:g} um at {label})"]
        inner = dense[mask]
        if inner.any():
            summary.append(f"{int(inner.sum())} of them in {', '.join(sorted(settings['spare_dense_units']))}, "
                           f"farthest {distance[inner].max():.1f} um")
        parts.append(", ".join(summary))
    return passed, "; ".join(parts) + f"; {len(orphans)} registers of no domain ({shown(orphans)})"


def check_ties(spec, layout, netlist, library, members, used):
    problems = {"inputs off the tie nets": [], "outputs driving a net": [], "tie nets wrong": []}
    tied = 0
    for group, names in sorted(members.items()):
        ties = [f"spare_{group}_tie{index}" for index in range(spec["ties"])]
        for index, tie in enumerate(ties):
            drivers = netlist.drivers.get(tie, [])
            loads = netlist.loads.get(tie, [])
            foreign = [inst for inst, _ in loads if not inst.startswith(f"spare_{group}_")]
            if (tie not in netlist.nets or tie in netlist.outputs or drivers != [(f"spare_{group}_{kind(spec['tie'])}_{index}", "L_LO")]
                    or foreign or len(loads) > spec["fanout"]):
                problems["tie nets wrong"].append(f"{tie} ({len(drivers)} drivers, {len(loads)} loads, "
                                            f"{len(foreign)} outside the group)")
        for name in names:
            master = netlist.master(name)
            if SCAN_FLOP.match(master) or master == spec["tie"] or name in used:
                continue
            for pin, direction in library[master]["pins"].items():
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT":
                    if net in ties:
                        tied += 1
                    else:
                        problems["inputs off the tie nets"].append(f"{name} {pin} on {net}")
                elif net is not None and netlist.nets[net] != [(name, pin)]:
                    problems["outputs driving a net"].append(f"{name} {pin} on {net}")
    return (bool(members) and not any(problems.values()),
            f"{tied} gate inputs on their group's tie nets (at most {spec['fanout']} loads a net); "
            + "; ".join(f"{len(items)} {label} ({shown(items)})" for label, items in problems.items())
            + (f"; {len(used)} used gates and flops left to the used item" if used else ""))


# A used flop keeps the clock, reset, scan enable and chain place of a spare, and only its D
# is taken from the edit's report.
def check_flops(spec, record, netlist, members, chains, used):
    problems = {pin: [] for pin in ("D", "CLK", "SCE", "RESET_B", "chain")}
    flops = [name for names in members.values() for name in names if SCAN_FLOP.match(netlist.master(name))]
    on_chain = {}
    broken = []
    for index in range(spec["chains"]):
        chain, problem = chains[index]
        if problem:
            broken.append(f"chain {index} {problem}")
            continue
        for flop in chain:
            on_chain.setdefault(flop, []).append(index)
    # Repair may buffer a synchronizer's output and leave its net name on the buffered side, so
    # the bypass input is matched by the cell behind the named net rather than by the name.
    released = {}
    for domain, name in RELEASED.items():
        if name not in netlist.nets:
            raise Unreadable(f"no net {name}")
        origin, passed = netlist.upstream(name)
        released[domain] = (origin, passed[-1][1])
    domains_of = {}
    for flop in sorted(flops):
        group = SPARE.match(flop).group(1)
        domain = record[flop]["domain"] if flop in record else None
        if domain is None:
            problems["CLK"].append(f"{flop} has no record line")
            continue
        if flop not in used and netlist.net_of.get((flop, "D")) not in [f"spare_{group}_tie{index}" for index in range(spec["ties"])]:
            problems["D"].append(f"{flop} on {netlist.net_of.get((flop, 'D'))}")

        (found, where), _ = netlist.upstream(netlist.net_of.get((flop, "CLK")))
        if found != "port" or where != domain:
            at = f"{netlist.master(where)} {where}" if found == "cell" else where
            problems["CLK"].append(f"{flop} from {found} {at} (want port {domain})")

        (found, where), passed = netlist.upstream(netlist.net_of.get((flop, "SCE")))
        if found != "port" or where != "scan_en" or passed[-1][1]:
            problems["SCE"].append(f"{flop} from {found} {where}")

        (found, where), passed = netlist.upstream(netlist.net_of.get((flop, "RESET_B")))
        source = False
        if found == "cell" and MUX.match(netlist.master(where)) and not passed[-1][1]:
            for pin in ("A0", "A1"):
                origin, behind = netlist.upstream(netlist.net_of.get((where, pin)))
                source |= behind != [] and (origin, behind[-1][1]) == released[domain]
        if not source:
            problems["RESET_B"].append(f"{flop} from {found} {where} (want the bypass of {RELEASED[domain]})")

        indices = on_chain.get(flop, [])
        if len(indices) != 1:
            problems["chain"].append(f"{flop} on {len(indices)} chains")
            continue
        chain = chains[indices[0]][0]
        if indices[0] not in domains_of:
            domains_of[indices[0]] = {netlist.clock(member) for member in chain}
        if domains_of[indices[0]] != {domain}:
            problems["chain"].append(f"{flop} ({domain}) on chain {indices[0]} of "
                                     f"{sorted(item or 'no clock' for item in domains_of[indices[0]])}")
    return (len(flops) > 0 and not any(problems.values()),
            f"{len(flops)} spare flops" + (f" ({len(used & set(flops))} used)" if used else "") + "; "
            + "; ".join(f"{len(items)} with {pin} wrong ({shown(items)})" for pin, items in problems.items())
            + (f"; broken chains: {shown(broken)}" if broken else ""))


# USED SPARES
def check_used(report, record, layout, netlist, library):
    labels = ("not in the layout", "not recorded spares", "named twice", "changed since the release",
              "without spare_pin lines", "with pins unlike the report", "with pins on a tie net",
              "spare_pin lines of unlisted cells")
    problems = {label: [] for label in labels}
    components = layout["components"]
    reported = {}
    for spare, pin, net in report["pins"]:
        reported.setdefault(spare, []).append((pin, net))
    names = [spare for _, spare, _ in report["cells"]]
    problems["named twice"] = sorted({name for name in names if names.count(name) > 1})
    problems["spare_pin lines of unlisted cells"] = sorted(set(reported) - set(names))
    checked = 0
    for _, name, master in report["cells"]:
        if name not in components:
            problems["not in the layout"].append(name)
            continue
        if name not in record or not SPARE.match(name):
            problems["not recorded spares"].append(name)
            continue
        checked += 1
        found, _, x, y, orient = components[name]
        entry = record[name]
        if (found, x, y, orient) != (entry["master"], entry["x"], entry["y"], entry["orient"]) or master != found:
            problems["changed since the release"].append(f"{name} {found} ({x} {y}) {orient}, report {master}")
        if name not in reported:
            problems["without spare_pin lines"].append(name)
            continue
        pins = dict(reported[name])
        if len(pins) != len(reported[name]):
            problems["with pins unlike the report"].append(f"{name} with a pin named twice")
        for pin in sorted(set(pins) - set(library[found]["pins"])):
            problems["with pins unlike the report"].append(f"{name} has no pin {pin}")
        for pin in library[found]["pins"]:
            net = netlist.net_of.get((name, pin))
            if net != pins.get(pin):
                problems["with pins unlike the report"].append(
                    f"{name} {pin} on {net or 'nothing'}, report {pins.get(pin) or 'nothing'}")
            if net is not None and TIE_NET.match(net):
                problems["with pins on a tie net"].append(f"{name} {pin} on {net}")
    return (not any(problems.values()),
            f"{checked} of {len(names)} used spares checked against the edit's report and the release's record; "
            + "; ".join(f"{len(items)} {label} ({shown(items)})" for label, items in problems.items()))


def spares_left(spec, netlist, members, used):
    masters = [master for master, _ in spec["composition"]]
    total, free = dict.fromkeys(masters, 0), dict.fromkeys(masters, 0)
    for names in members.values():
        for name in names:
            master = netlist.master(name)
            if master in total:
                total[master] += 1
                free[master] += name not in used
    return (True, f"{sum(free.values())} of {sum(total.values())} spare cells unused (ties not counted): "
            + ", ".join(f"{master} {free[master]} of {total[master]}" for master in masters))


def groups_left(spec, netlist, members, used):
    partly, spent = [], []
    for group, names in sorted(members.items()):
        cells = [name for name in names if netlist.master(name) != spec["tie"]]
        taken = sum(name in used for name in cells)
        if taken == len(cells):
            spent.append(group)
        elif taken:
            partly.append(f"{group} {taken} of {len(cells)} used")
    whole = len(members) - len(partly) - len(spent)
    return (True, f"{whole} groups with every cell unused, {len(partly)} partly used ({shown(partly)}), "
            f"{len(spent)} with every cell used ({shown(spent)})")


# A group counts for a master while it holds an unused cell of it, and it is then placed at the
# centre of its unused cells, so the whole groups keep the centre that the plan measured.
def reach_left(layout, library, members, used, master, spec, plan):
    unused = {group: [name for name in names if name not in used] for group, names in members.items()}
    if master is None:
        counted = {group: names for group, names in unused.items() if len(names) == len(members[group])}
        label = "groups with every cell unused"
    else:
        counted = {group: names for group, names in unused.items()
                   if any(layout["components"][name][0] == master for name in names)}
        label = f"groups with an unused {master}"
    if not counted:
        return True, f"no {label}"
    passed, detail = reach_detail(layout, library, counted, spec["dense_units"],
                                  plan["reach"], plan["dense_reach"], plan["dense_zones"])
    return (True, f"{label}, {detail}, so {'within' if passed else 'beyond'} the plan's reach")


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("record")
    parser.add_argument("plan")
    parser.add_argument("settings")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--known-miss", action="append", default=[], metavar="ITEM")
    parser.add_argument("--used", metavar="REPORT", help="the edit report of an ECO that used spares")
    args = parser.parse_args()
    check = Check(args.known_miss)

    try:
        settings = read_settings(args.settings)
        composition = settings["spare_group"]
        spec = {"tie": settings["spare_tie"],
                "ties": int(settings["spare_ties"]), "fanout": int(settings["spare_tie_fanout"]),
                "reach": float(settings["spare_reach"]), "dense_reach": float(settings["spare_dense_reach"]),
                "dense_units": set(settings["spare_dense_units"]), "chains": int(settings["scan_chains"]),
                "composition": [(composition[index], int(composition[index + 1]))
                                for index in range(0, len(composition), 2)]}
        library = read_lef(args.lef)
        layout = read_def(args.layout_def)
        record = read_record(args.record)
        plan = read_plan(args.plan)
        spec["count"] = len(plan["groups"])
        netlist = Netlist(layout, library)
        report = read_used(args.used) if args.used else None
    except (OSError, KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
        check.item("read", False, f"{type(error).__name__}: {error}")
        return check.finish()

    members = {}
    for name in layout["components"]:
        match = SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    chains = {index: check_floorplan.trace_chain(netlist, index) for index in range(spec["chains"])}

    # Only a spare that the report names is held to the report, and any other still has to be
    # tied, so that a spare taken without a report line fails the ties or flops item.
    used = set()
    if report is not None:
        used = {name for _, name, _ in report["cells"] if name in layout["components"] and name in record}

    check.run("groups", check_groups, spec, plan, layout)
    check.run("inserted", check_inserted, record, plan, layout)
    check.run("reach", reach_detail, layout, library, members, spec["dense_units"],
              spec["reach"], spec["dense_reach"])
    check.run("plan reach", reach_detail, layout, library, members, spec["dense_units"],
              plan["reach"], plan["dense_reach"], plan["dense_zones"])
    check.run("flop reach", flop_reach, settings, layout, library, netlist)
    check.run("ties", check_ties, spec, layout, netlist, library, members, used)
    check.run("flops", check_flops, spec, record, netlist, members, chains, used)

    # SPARES LEFT AFTER AN ECO
    if report is not None:
        check.run("used", check_used, report, record, layout, netlist, library)
        check.note("spares left", spares_left, spec, netlist, members, used)
        check.note("groups left", groups_left, spec, netlist, members, used)
        check.note("plan reach left", reach_left, layout, library, members, used, None, spec, plan)
        for master, _ in spec["composition"]:
            check.note(f"plan reach left {master}", reach_left, layout, library, members, used, master, spec, plan)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
