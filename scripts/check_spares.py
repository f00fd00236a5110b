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
RELEASED = {"clk": "u_core_reset.released", "pclk": "u_apb_reset.released"}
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
    return {"groups": {group["name"]: group for group in plan["groups"]},
            "reach": float(plan["plan_reach_um"]), "dense_reach": float(plan["plan_dense_reach_um"]),
            "dense_zones": np.array(plan["dense_zones"], float).reshape(-1, 4)}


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
def check_groups(spec, layout):
    expected = {}
    for number in range(spec["count"]):
        group = f"g{number:03d}"
        for master, count in spec["composition"] + [(spec["tie"], spec["ties"])]:
            for index in range(count):
                expected[f"spare_{group}_{kind(master)}_{index}"] = (group, master)
    present = {name: entry[0] for name, entry in layout["components"].items() if name.startswith("spare_")}
    stray = sorted(set(present) - set(expected))
    missing = sorted(set(expected) - set(present))
    wrong = sorted(name for name in set(present) & set(expected) if present[name] != expected[name][1])
    groups = {group for name, (group, _) in expected.items() if name in present}
    short = sorted({expected[name][0] for name in missing + wrong})
    per_group = sum(count for _, count in spec["composition"]) + spec["ties"]
    return (not stray and not missing and not wrong,
            f"{len(groups)} groups (want {spec['count']}) of {per_group} cells, {len(short)} groups "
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


def check_ties(spec, layout, netlist, library, members):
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
            if SCAN_FLOP.match(master) or master == spec["tie"]:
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
            + "; ".join(f"{len(items)} {label} ({shown(items)})" for label, items in problems.items()))


def check_flops(spec, record, netlist, members, chains):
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
        if netlist.net_of.get((flop, "D")) not in [f"spare_{group}_tie{index}" for index in range(spec["ties"])]:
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
            f"{len(flops)} spare flops; "
            + "; ".join(f"{len(items)} with {pin} wrong ({shown(items)})" for pin, items in problems.items())
            + (f"; broken chains: {shown(broken)}" if broken else ""))


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("record")
    parser.add_argument("plan")
    parser.add_argument("settings")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--known-miss", action="append", default=[], metavar="ITEM")
    args = parser.parse_args()
    check = Check(args.known_miss)

    try:
        settings = read_settings(args.settings)
        composition = settings["spare_group"]
        spec = {"count": int(settings["spare_groups"]), "tie": settings["spare_tie"],
                "ties": int(settings["spare_ties"]), "fanout": int(settings["spare_tie_fanout"]),
                "reach": float(settings["spare_reach"]), "dense_reach": float(settings["spare_dense_reach"]),
                "dense_units": set(settings["spare_dense_units"]), "chains": int(settings["scan_chains"]),
                "composition": [(composition[index], int(composition[index + 1]))
                                for index in range(0, len(composition), 2)]}
        library = read_lef(args.lef)
        layout = read_def(args.layout_def)
        record = read_record(args.record)
        plan = read_plan(args.plan)
        netlist = Netlist(layout, library)
    except (OSError, KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
        check.item("read", False, f"{type(error).__name__}: {error}")
        return check.finish()

    members = {}
    for name in layout["components"]:
        match = SPARE.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
    chains = {index: check_floorplan.trace_chain(netlist, index) for index in range(spec["chains"])}

    check.run("groups", check_groups, spec, layout)
    check.run("inserted", check_inserted, record, plan, layout)
    check.run("reach", reach_detail, layout, library, members, spec["dense_units"],
              spec["reach"], spec["dense_reach"])
    check.run("plan reach", reach_detail, layout, library, members, spec["dense_units"],
              plan["reach"], plan["dense_reach"], plan["dense_zones"])
    check.run("ties", check_ties, spec, layout, netlist, library, members)
    check.run("flops", check_flops, spec, record, netlist, members, chains)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
