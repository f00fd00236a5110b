#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
sys.path.insert(0, os.path.join(HERE, "..", "spares"))
import break_def  # noqa: E402
import check_spares  # noqa: E402

REFERENCE = re.compile(r"^(.+):(\w+)$")


# CELLS BY PATTERN
# Only * is a wildcard, because instance names hold brackets.
def find_cell(names, pattern):
    regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
    found = [name for name in names if regex.match(name)]
    if len(found) != 1:
        sys.exit(f"use_spares: {pattern} matches {len(found)} instances, not one")
    return found[0]


def net_entry(layout, name):
    for entry in layout.nets:
        if check_spares.unescape(entry[0]) == name:
            return entry
    return None


# GROUP OF THE FIXTURE
# Group numbers change with every layout, so the fixture names the clock of its flop and a
# register, and takes the group with a flop of that clock nearest to the register.
def pick_group(components, netlist, wanted):
    near = components[find_cell(components, wanted["near"])]
    best = None
    for name, (master, _, x, y, _) in components.items():
        match = check_spares.SPARE.match(name)
        if not match or not check_spares.SCAN_FLOP.match(master) or netlist.clock(name) != wanted["clock"]:
            continue
        distance = abs(x - near[2]) + abs(y - near[3])
        if best is None or distance < best[0]:
            best = (distance, match.group(1))
    if best is None:
        sys.exit(f"use_spares: no spare flop on {wanted['clock']}")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Wire spares of a layout as the fixture names them, "
                                     "and write the edit's report of what was taken.")
    parser.add_argument("layout_def")
    parser.add_argument("fixture")
    parser.add_argument("out_def")
    parser.add_argument("out_report")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    library = check_spares.read_lef(args.lef)
    parsed = check_spares.read_def(args.layout_def)
    components = parsed["components"]
    netlist = check_spares.Netlist(parsed, library)
    layout = break_def.Layout(args.layout_def)
    fixture = tomllib.loads(open(args.fixture).read())
    cells = fixture["cell"]
    group = pick_group(components, netlist, fixture["group"])
    print(f"use_spares: group {group} ({fixture['group']['clock']}) is the nearest to {fixture['group']['near']}")

    # NETS OF EACH PIN
    # A register's pin is read before any spare is rewired, so that every reference names a net
    # of the release.
    wiring = []
    for cell in cells:
        spare = f"spare_{group}_{cell['spare']}"
        if spare not in components or not check_spares.SPARE.match(spare):
            sys.exit(f"use_spares: {spare} is no spare of {args.layout_def}")
        master = components[spare][0]
        if "clock" in cell and netlist.clock(spare) != cell["clock"]:
            sys.exit(f"use_spares: {spare} is clocked by {netlist.clock(spare) or 'no port'}, "
                     f"the fixture needs {cell['clock']}")
        pins = {}
        for pin, target in cell["pins"].items():
            target = target.replace("{group}", group)
            if pin not in library[master]["pins"]:
                sys.exit(f"use_spares: {master} has no pin {pin}")
            reference = REFERENCE.match(target)
            if reference:
                owner = find_cell(components, reference.group(1))
                net = netlist.net_of.get((owner, reference.group(2)))
                if net is None:
                    sys.exit(f"use_spares: {owner} {reference.group(2)} is on no net")
                pins[pin] = net
            else:
                pins[pin] = target
        for pin, direction in library[master]["pins"].items():
            if pin in pins:
                continue
            net = netlist.net_of.get((spare, pin))
            if direction == "INPUT" and not check_spares.SCAN_FLOP.match(master):
                sys.exit(f"use_spares: {spare} {pin} is not named, and a used gate leaves no input tied")
            if net is not None:
                pins[pin] = net
        wiring.append((cell["rtl"], spare, master, pins))

    # REWIRING
    touched = []
    for _, spare, _, pins in wiring:
        for pin, net in pins.items():
            if netlist.net_of.get((spare, pin)) == net:
                continue
            entry = net_entry(layout, net)
            if entry is None:
                entry = [net, [], ""]
                layout.nets.append(entry)
            old = netlist.net_of.get((spare, pin))
            if old is None:
                entry[1].append((spare, pin))
            else:
                layout.move_pin(spare, pin, entry)
                touched.append(old)
            touched.append(net)
    layout.nets = [entry for entry in layout.nets if entry[1]]
    layout.write(args.out_def)

    # REPORT
    touched = list(dict.fromkeys(touched))
    with open(args.out_report, "w") as report:
        report.write(f"added 0\nremoved 0\nmapped {len(wiring)}\ntouched_nets {len(touched)}\n")
        for rtl, spare, master, _ in wiring:
            report.write(f"mapped_cell {rtl} {spare} {master}\n")
        for _, spare, _, pins in wiring:
            for pin, net in pins.items():
                report.write(f"spare_pin {spare} {pin} {net}\n")
        for net in touched:
            report.write(f"touched_net {net}\n")
    print(f"{len(wiring)} spares wired, {len(touched)} nets touched: {args.out_def}, {args.out_report}")


if __name__ == "__main__":
    main()
