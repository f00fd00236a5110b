#!/usr/bin/env python3

import argparse
import json
import os
import sys

import numpy as np

import spares

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import check_floorplan  # noqa: E402
import check_spares  # noqa: E402

# Only the clock tree stage follows, and its legalization moves cells by a few microns. The clock
# gates stand at their registers already (stage 7_gates).
MARGIN = 10.0
SEARCH = 80.0
CHAIN_BALANCE = 1.10


def scan_flops(group):
    return [f"spare_{group}_sdfrbpq_{index}" for index in range(2)]


# FREE SITES
# The group takes the spot nearest its cover point that overlaps the least movable cell area and
# no fixed cell, among the spots that still reach every cell it was chosen for.
def occupied(layout, library):
    names = list(layout["components"])
    box = np.asarray(check_spares.boxes(layout, library, names), float).reshape(-1, 4)
    fixed = np.array([layout["components"][name][1] == "FIXED" for name in names])
    return box, fixed


def overlap(box, cells):
    dx = np.clip(np.minimum(box[2], cells[:, 2]) - np.maximum(box[0], cells[:, 0]), 0, None)
    dy = np.clip(np.minimum(box[3], cells[:, 3]) - np.maximum(box[1], cells[:, 1]), 0, None)
    return dx * dy


def free_spot(centre, targets, bound, cells, fixed, core, blocked, width, height):
    window = ((cells[:, 2] > centre[0] - SEARCH - width) & (cells[:, 0] < centre[0] + SEARCH + width)
              & (cells[:, 3] > centre[1] - SEARCH - height) & (cells[:, 1] < centre[1] + SEARCH + height))
    cells, fixed = cells[window], fixed[window]
    best = None
    for dy in np.arange(-round(SEARCH / spares.ROW_HEIGHT), round(SEARCH / spares.ROW_HEIGHT) + 1) * spares.ROW_HEIGHT:
        for dx in np.arange(-SEARCH, SEARCH + 1e-6, spares.SITE_WIDTH * 4):
            x0 = core[0] + round((centre[0] + dx - width / 2 - core[0]) / spares.SITE_WIDTH) * spares.SITE_WIDTH
            y0 = core[1] + round((centre[1] + dy - height / 2 - core[1]) / spares.ROW_HEIGHT) * spares.ROW_HEIGHT
            box = np.array([x0, y0, x0 + width, y0 + height])
            middle = np.array([[x0 + width / 2, y0 + height / 2]])
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                continue
            if spares.inside(middle, blocked, width / 2, height / 2).any():
                continue
            if (check_spares.distances(targets, middle)[:, 0] > bound).any():
                continue
            area = overlap(box, cells)
            if (area[fixed] > 0).any():
                continue
            key = (round(float(area.sum()), 2), float(np.hypot(dx, dy)))
            if best is None or key < best[0]:
                best = (key, x0, y0)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("floorplan")
    parser.add_argument("settings")
    parser.add_argument("reference")
    parser.add_argument("topup_json")
    parser.add_argument("plan_json")
    parser.add_argument("plan_tcl")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--margin", type=float, default=MARGIN)
    args = parser.parse_args()
    margin = args.margin

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.reference) as handle:
        reference = json.load(handle)
    with open(args.topup_json) as handle:
        topup = json.load(handle)
    settings = check_spares.read_settings(args.settings)
    library = check_spares.read_lef(args.lef)
    layout = check_spares.read_def(args.placed_def)
    netlist = check_spares.Netlist(layout, library)
    reach = float(settings["spare_reach"])
    dense_reach = float(settings["spare_dense_reach"])
    core = floorplan["core"]

    # CELLS
    cells = check_spares.logic_cells(layout, library)
    points = check_spares.centres(check_spares.boxes(layout, library, cells))
    dense = check_spares.in_units(cells, set(settings["spare_dense_units"]))
    bound = np.where(dense, dense_reach, reach)

    groups = {}
    for name in layout["components"]:
        match = check_spares.SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    names, placed = check_spares.group_centres(layout, library, groups)
    if sorted(names) != sorted(group["name"] for group in topup["groups"]):
        sys.exit(f"spares: the layout holds {len(names)} groups, the top-up plan {len(topup['groups'])}")
    before = check_spares.distances(points, placed).min(axis=1)
    open_cells = before > bound - margin

    # REGISTERS
    # Repair and the clock gates' move take registers away from the flops planned for them.
    found = check_spares.registers(layout, library, netlist)
    register_names = sorted(found)
    register_domains = np.array([found[name] for name in register_names])
    strays = [name for name, domain in zip(register_names, register_domains) if domain not in check_spares.RELEASED]
    if strays:
        sys.exit(f"spares: registers of no spare domain: {check_spares.shown(strays)}")
    register_points = check_spares.centres(check_spares.boxes(layout, library, register_names))
    register_bound = check_spares.flop_bounds(settings, register_names, register_domains) - margin
    flops = [name for name, entry in layout["components"].items()
             if name.startswith("spare_") and check_spares.SCAN_FLOP.match(entry[0])]
    flop_domains = np.array([netlist.clock(name) for name in flops])
    spare_points = check_spares.centres(check_spares.boxes(layout, library, flops)) if flops else np.empty((0, 2))
    register_before = np.full(len(register_names), np.inf)
    for domain in check_spares.RELEASED:
        mask = register_domains == domain
        if (flop_domains == domain).any():
            register_before[mask] = check_spares.distances(register_points[mask],
                                                           spare_points[flop_domains == domain]).min(axis=1)
    open_registers = register_before > register_bound

    # FLOPS PUT BACK
    # A group without flops takes them back where that covers a register that lost its flop.
    planned = {group["name"]: group for group in topup["groups"]}
    bare = [name for name in names if not planned[name].get("flops", True)]
    bare_slots = spares.flop_slots([[planned[name]["x0"], planned[name]["y0"]] for name in bare])
    refills = []
    if bare:
        # A fixed cell in a flop site, such as a scan_en buffer, rules the group out.
        occupancy, fixed = occupied(layout, library)
        fixed_boxes = occupancy[fixed]
        half = np.array([spares.FLOP_WIDTH / 2, spares.ROW_HEIGHT / 2])
        blocked_slot = np.array([any(overlap(np.concatenate([slot - half, slot + half]), fixed_boxes).any()
                                     for slot in group_slots) for group_slots in bare_slots])
        reach_of = spares.flop_distance(register_points, bare_slots) <= register_bound[None, :]
        reach_of[blocked_slot] = False
        for domain in check_spares.RELEASED:
            left = open_registers & (register_domains == domain)
            taken = np.array([name in {item["name"] for item in refills} for name in bare])
            while left.any():
                gain = np.where(taken, 0, reach_of[:, left].sum(axis=1))
                best = int(np.argmax(gain))
                if gain[best] == 0:
                    break
                group = dict(planned[bare[best]], flops=True, domain=domain, refill=True)
                refills.append(group)
                taken[best] = True
                left &= ~reach_of[best]
            open_registers[register_domains == domain] = left[register_domains == domain]
    else:
        reach_of = np.zeros((0, len(register_names)), bool)

    # COVER
    # New groups cover the registers still open with flops of their clock, and the logic cells
    # still open without flops.
    height = spares.GROUP_ROWS * spares.ROW_HEIGHT
    width = spares.GROUP_WIDTH
    blocked = floorplan["halos"] + floorplan["channels"]
    sites = spares.lattice(core, spares.SITE_STEP, width / 2 + spares.SITE_WIDTH, height / 2 + spares.ROW_HEIGHT)
    sites = sites[~spares.inside(sites, blocked, width / 2, height / 2)]
    # A flop sits up to 7 um from its group's centre.
    demands = [(None, points[open_cells], bound[open_cells] - margin,
                [cells[index] for index in np.flatnonzero(open_cells)])]
    for domain in check_spares.RELEASED:
        mask = open_registers & (register_domains == domain)
        demands.insert(0, (domain, register_points[mask], register_bound[mask] - 7.0,
                           [register_names[index] for index in np.flatnonzero(mask)]))
    chosen = []
    for domain, targets, limits, labels in demands:
        if domain is None and chosen:
            # The groups with flops cover logic cells as well.
            new_points = sites[[index for index, _, _, _, _ in chosen]]
            near = check_spares.distances(targets, new_points).min(axis=1) <= limits
            targets, limits, labels = targets[~near], limits[~near], [label for label, hit in zip(labels, near) if not hit]
        covers = check_spares.distances(sites, targets) <= limits[None, :]
        left = np.ones(len(targets), bool)
        while left.any():
            gain = covers[:, left].sum(axis=1)
            best = int(np.argmax(gain))
            if gain[best] == 0:
                sys.exit(f"spares: no site reaches {labels[int(np.flatnonzero(left)[0])]} and {int(left.sum()) - 1} others")
            chosen.append((best, covers[best] & left, targets, limits, domain))
            left &= ~covers[best]

    # PLACES
    occupancy, fixed = occupied(layout, library)
    bridge = reference["bridge"]
    number = max(int(name[1:]) for name in names) + 1
    added = []
    for index, covered, targets, limits, domain in chosen:
        found = free_spot(sites[index], targets[covered], limits[covered], occupancy, fixed, core, blocked, width, height)
        if found is None:
            sys.exit(f"spares: no spot near ({sites[index][0]:.1f}, {sites[index][1]:.1f}) reaches its cells")
        (area, shift), x0, y0 = found
        x, y = x0 + width / 2, y0 + height / 2
        in_bridge = bridge[0] <= x <= bridge[2] and bridge[1] <= y <= bridge[3]
        added.append({"name": f"g{number:03d}", "x0": round(x0, 3), "y0": round(y0, 3), "x": round(x, 3),
                      "y": round(y, 3), "domain": domain or ("pclk" if in_bridge else "clk"),
                      "flops": domain is not None, "reach_top_up": True,
                      "overlap_um2": round(area, 2), "shift_um": round(shift, 1)})
        occupancy = np.vstack([occupancy, [[x0, y0, x0 + width, y0 + height]]])
        fixed = np.append(fixed, True)
        number += 1

    # SCAN ENABLE LEAVES
    # A leaf is a scan_en tree buffer whose net feeds scan enables only. The tree fills its
    # leaves up to its leaf size, so the fullest leaf gives the size that a leaf may reach.
    leaves = {}
    for net, loads in netlist.loads.items():
        drivers = netlist.drivers.get(net, [])
        if not net.startswith("scan_enable_") or len(drivers) != 1 or drivers[0][0] == "PIN":
            continue
        if all(pin == "SCE" for _, pin in loads):
            leaves[net] = [len(loads), check_spares.centres(check_spares.boxes(layout, library, [drivers[0][0]]))[0]]
    if not leaves:
        sys.exit("spares: no scan_en leaf net in the layout")
    leaf_size = max(count for count, _ in leaves.values())
    leaf_names = sorted(leaves)
    leaf_points = np.array([leaves[name][1] for name in leaf_names])

    # CHAINS
    # Each group's two flops go in before the chain flop nearest the group, on a chain of the
    # group's clock that stays within the balance of the clk chains.
    core_chains = int(settings["core_chains"])
    chains = []
    for index in range(int(settings["scan_chains"])):
        chain, problem = check_floorplan.trace_chain(netlist, index)
        if problem:
            sys.exit(f"spares: chain {index} {problem}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    chain_clock = [netlist.clock(chain[0]) for chain in chains]
    links = []
    for group in refills + [group for group in added if group["flops"]]:
        centre = np.array([[group["x"], group["y"]]])
        best = None
        for index, chain in enumerate(chains):
            if chain_clock[index] != group["domain"]:
                continue
            if index < core_chains:
                trial = lengths[:core_chains]
                trial[index] += 2
                if max(trial) > CHAIN_BALANCE * min(trial):
                    continue
            flop_points = check_spares.centres(check_spares.boxes(layout, library, chain))
            distance = check_spares.distances(flop_points, centre)[:, 0]
            nearest = int(distance.argmin())
            if best is None or distance[nearest] < best[0]:
                best = (float(distance[nearest]), index, chain[nearest])
        if best is None:
            sys.exit(f"spares: no {group['domain']} chain takes group {group['name']} within the balance")
        lengths[best[1]] += 2
        group["chain"] = best[1]
        group["before"] = best[2]

        enables = []
        for flop in scan_flops(group["name"]):
            room = np.array([leaves[name][0] < leaf_size for name in leaf_names])
            if not room.any():
                sys.exit("spares: every scan_en leaf is full")
            distance = np.where(room, check_spares.distances(leaf_points, centre)[:, 0], np.inf)
            leaf = leaf_names[int(distance.argmin())]
            leaves[leaf][0] += 1
            enables.append(leaf)
        group["scan_enable"] = enables
        links.append(group)

    # REPORT
    after_targets = np.concatenate([placed, [[group["x"], group["y"]] for group in added]]) if added else placed
    after = check_spares.distances(points, after_targets).min(axis=1)
    for group in refills:
        planned[group["name"]].update(group)
    plan = dict(topup)
    plan["groups"] = topup["groups"] + added
    plan["reach_top_up_groups"] = len(added)
    plan["reach_flop_refills"] = len(refills)
    plan["reach_top_up_margin_um"] = margin
    plan["placed_reach_um"] = [round(float(before.max()), 1), round(float(before[dense].max()), 1),
                               round(float(after.max()), 1), round(float(after[dense].max()), 1)]
    with open(args.plan_json, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(args.plan_tcl, "w") as handle:
        handle.write("set spare_sites {\n")
        for group in added:
            handle.write(f"    {{{group['name']} {group['x0']} {group['y0']} {group['domain']} {int(group['flops'])}}}\n")
        handle.write("}\nset spare_refills {\n")
        for group in refills:
            handle.write(f"    {{{group['name']} {group['x0']} {group['y0']} {group['domain']}}}\n")
        handle.write("}\nset spare_links {\n")
        for group in links:
            next_flop = group["before"].replace("[", "\\[").replace("]", "\\]")
            handle.write(f"    {{{group['name']} {{{next_flop}}} {' '.join(group['scan_enable'])}}}\n")
        handle.write("}\n")
    worst = [cells[int(index)] for index in np.flatnonzero(open_cells)]
    lost = [register_names[int(index)] for index in np.flatnonzero(register_before > register_bound)]
    print(f"spares: {len(names)} groups reach {before.max():.1f} um, {before[dense].max():.1f} um for "
          f"{', '.join(settings['spare_dense_units'])} on the repaired placement with the clock gates at their "
          f"registers, {len(worst)} cells beyond their bound less {margin:g} um ({check_spares.shown(worst)}), "
          f"{len(lost)} registers beyond their flop bound less {margin:g} um ({check_spares.shown(lost)})")
    if not added and not refills:
        print("spares: no group added, no flops put back")
        return
    for group in refills:
        print(f"spares: {group['name']} takes its flops back on {group['domain']}, chain {group['chain']} "
              f"before {group['before']}, scan enables on {', '.join(group['scan_enable'])}")
    for group in added:
        print(f"spares: {group['name']} ({group['domain']}{'' if group['flops'] else ', no flops'}) at "
              f"({group['x']:.1f}, {group['y']:.1f}), {group['shift_um']:.1f} um from its cover point over "
              f"{group['overlap_um2']:.1f} um2 of cells"
              + (f", chain {group['chain']} before {group['before']}, scan enables on "
                 f"{', '.join(group['scan_enable'])}" if group["flops"] else ""))
    print(f"spares: the groups take the reach to {after.max():.1f} um and {after[dense].max():.1f} um")

if __name__ == "__main__":
    main()
