#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

import numpy as np

import spares

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import check_spares  # noqa: E402

# The top-up measures the legalized placement. Repair before the clock tree and the second
# legalization still move cells, and the clock tree and the repair buffers land beside the
# cells that they drive, so the top-up holds the cells to the bounds less this margin.
MARGIN = 20.0
FENCE_STEP = 10.0


# FENCES
# Repair before the clock tree upsizes cells, and legalization then takes an upsized fence
# member to any box of its fence, up to a thousand microns away, so every fence box is
# covered whole at the tighter bound.
def read_fences(path):
    with open(path) as handle:
        text = handle.read()
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        if "TYPE FENCE" in body:
            corners = [float(value) for value in re.findall(r"-?\d+", body.split("+")[0])]
            regions[name] = [corners[index:index + 4] for index in range(0, len(corners), 4)]
    return regions


# PORTS
# Repair buffers a port's net from a cell placed between the pin and its loads.
def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    found = []
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if "USE SIGNAL" in body and place:
            found.append((name, float(place.group(1)), float(place.group(2))))
    return found


def group_area(settings, library):
    words = settings["spare_group"]
    total = sum(np.prod(library[master]["size"]) * int(count) for master, count in zip(words[0::2], words[1::2]))
    return total + np.prod(library[settings["spare_tie"]]["size"]) * int(settings["spare_ties"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("floorplan")
    parser.add_argument("settings")
    parser.add_argument("reference")
    parser.add_argument("grid_json")
    parser.add_argument("plan_json")
    parser.add_argument("plan_tcl")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.reference) as handle:
        reference = json.load(handle)
    with open(args.grid_json) as handle:
        grid = json.load(handle)
    settings = check_spares.read_settings(args.settings)
    library = check_spares.read_lef(args.lef)
    layout = check_spares.read_def(args.placed_def)
    reach = float(settings["spare_reach"])
    dense_reach = float(settings["spare_dense_reach"])
    core = floorplan["core"]

    # CELLS
    cells = check_spares.logic_cells(layout, library)
    points = check_spares.centres(check_spares.boxes(layout, library, cells))
    dense = check_spares.in_units(cells, set(settings["spare_dense_units"]))

    fenced = np.array([corner for found in read_fences(args.placed_def).values() for corner in found],
                      float).reshape(-1, 4) / layout["units"]
    lattice = np.concatenate([spares.lattice(box, FENCE_STEP) for box in fenced] + [np.empty((0, 2))])
    ports = read_ports(args.placed_def)
    labels = cells + [f"fence point ({x:.0f}, {y:.0f})" for x, y in lattice] + [f"port {name}" for name, _, _ in ports]
    points = np.concatenate([points, lattice, np.array([[x, y] for _, x, y in ports]).reshape(-1, 2) / layout["units"]])
    dense = np.concatenate([dense, np.ones(len(lattice), bool), np.zeros(len(ports), bool)])
    bound = np.where(dense, dense_reach, reach) - MARGIN

    # PLANNED GROUPS
    groups = {}
    for name in layout["components"]:
        match = check_spares.SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    names, placed = check_spares.group_centres(layout, library, groups)
    if sorted(names) != sorted(group["name"] for group in grid["groups"]):
        sys.exit(f"spares: the layout holds {len(names)} groups, the grid plan {len(grid['groups'])}")
    before = check_spares.distances(points, placed).min(axis=1)
    open_cells = before > bound

    # SITES
    # The grid's sites, on the site and row grid, less those that a group takes already. A channel
    # between the macros takes a group only if legalization left cells there that no planned group
    # reaches.
    height = spares.GROUP_ROWS * spares.ROW_HEIGHT
    half_width, half_height = spares.GROUP_WIDTH / 2, height / 2
    fit = floorplan["fit_region"]
    channels = floorplan["channels"]
    channel_cells = [int(spares.inside(points[open_cells], [box]).sum()) for box in channels]
    closed = [box for box, count in zip(channels, channel_cells) if count == 0]
    sites = spares.lattice(core, spares.SITE_STEP, half_width + spares.SITE_WIDTH, half_height + spares.ROW_HEIGHT)
    keep = ~spares.inside(sites, floorplan["halos"] + closed, half_width, half_height)
    for x0, y0, x1, y1 in fit + floorplan["slice_columns"]:
        crossing = spares.inside(sites, [[x0, y0, x1, y1]], half_width, half_height) \
            & ~spares.inside(sites, [[x0 + half_width, y0 + half_height, x1 - half_width, y1 - half_height]])
        keep &= ~crossing
    sites = sites[keep]
    sites[:, 0] = core[0] + np.round((sites[:, 0] - half_width - core[0]) / spares.SITE_WIDTH) * spares.SITE_WIDTH + half_width
    sites[:, 1] = core[1] + np.round((sites[:, 1] - half_height - core[1]) / spares.ROW_HEIGHT) * spares.ROW_HEIGHT \
        + half_height
    free = ~spares.clashes(sites, placed)

    # COVER
    # Greedy cover of the cells that no planned group reaches.
    chosen = []
    targets = points[open_cells]
    covers = check_spares.distances(sites, targets) <= bound[open_cells][None, :]
    left = np.ones(len(targets), bool)
    while left.any():
        gain = np.where(free, covers[:, left].sum(axis=1), -1)
        best = int(np.argmax(gain))
        if gain[best] <= 0:
            worst = labels[int(np.flatnonzero(open_cells)[np.flatnonzero(left)[0]])]
            sys.exit(f"spares: no free site reaches {worst} and {int(left.sum()) - 1} other cells")
        chosen.append(best)
        left &= ~covers[best]
        free &= ~spares.clashes(sites, sites[[best]])

    # BUDGET
    area = group_area(settings, library)
    spare_area = (len(names) + len(chosen)) * area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (floorplan["cell_area"] + spare_area + floorplan["macro_area"]) / core_area
    if utilization > float(settings["synth_budget"]):
        sys.exit(f"spares: {len(names)} planned and {len(chosen)} added groups take the budgeted utilization "
                 f"to {utilization:.4f}, over {settings['synth_budget']}")

    # NAMES AND DOMAINS
    bridge = reference["bridge"]
    number = max(int(name[1:]) for name in names) + 1
    added = []
    for index in sorted(chosen, key=lambda index: (sites[index][1], sites[index][0])):
        x, y = sites[index]
        x0, y0 = x - half_width, y - half_height
        centre = (x0 + half_width, y0 + half_height)
        in_bridge = bridge[0] <= centre[0] <= bridge[2] and bridge[1] <= centre[1] <= bridge[3]
        added.append({"name": f"g{number:03d}", "x0": round(x0, 3), "y0": round(y0, 3),
                      "x": round(centre[0], 3), "y": round(centre[1], 3),
                      "domain": "pclk" if in_bridge else "clk", "top_up": True})
        number += 1

    # FLOPS
    # Every register needs a spare flop of its own clock within its bound less the margin, and
    # only the groups that the cover chooses keep their flops.
    netlist = check_spares.Netlist(layout, library)
    found = check_spares.registers(layout, library, netlist)
    register_names = sorted(found)
    register_domains = [found[name] for name in register_names]
    strays = [name for name, domain in zip(register_names, register_domains) if domain not in check_spares.RELEASED]
    if strays:
        sys.exit(f"spares: registers of no spare domain: {check_spares.shown(strays)}")
    register_points = check_spares.centres(check_spares.boxes(layout, library, register_names))
    every = grid["groups"] + added
    slots = spares.flop_slots([[group["x0"], group["y0"]] for group in every])

    # A group takes one clock only, so two domains can want the same group. The margin is then
    # halved until they can share the groups, and the reach stage adds flops where it falls short.
    flop_margin = float(settings["spare_flop_margin"])
    while True:
        flop_bound = check_spares.flop_bounds(settings, register_names, register_domains) - flop_margin
        try:
            assigned = spares.plan_flops(register_points, register_domains, flop_bound, slots,
                                         [group["domain"] for group in every], register_names)
            break
        except spares.Stranded as problem:
            if flop_margin < 1:
                sys.exit(f"spares: {problem}")
            print(f"spares: at {flop_margin:g} um inside the flop bounds {problem}, margin halved")
            flop_margin /= 2
    moved = {}
    for group, domain in zip(every, assigned):
        group["flops"] = domain is not None
        if domain is not None and domain != group["domain"]:
            if not group.get("top_up"):
                moved[group["name"]] = domain
            group["domain"] = domain
    flopless = [group["name"] for group in grid["groups"] if not group["flops"]]
    flop_distance = spares.flop_distance(register_points, slots)
    flop_reach = {}
    for domain in check_spares.RELEASED:
        mask = np.array([item == domain for item in register_domains])
        keep = np.array([item == domain for item in assigned])
        worst = flop_distance[np.ix_(keep, mask)].min(axis=0) - (flop_bound[mask] + flop_margin)
        flop_reach[domain] = {"groups": int(keep.sum()), "registers": int(mask.sum()),
                              "worst_slack_um": round(float(-worst.max()), 1)}

    # REPORT
    after = check_spares.distances(points, np.concatenate([placed, [[group["x"], group["y"]] for group in added]])
                                   if added else placed).min(axis=1)
    plan = dict(grid)
    plan["groups"] = grid["groups"] + added
    plan["planned_groups"] = len(grid["groups"])
    plan["top_up_groups"] = len(added)
    plan["top_up_margin_um"] = MARGIN
    plan["legalized_reach_um"] = [round(float(before.max()), 1), round(float(before[dense].max()), 1),
                                  round(float(after.max()), 1), round(float(after[dense].max()), 1)]
    plan["channel_cells"] = channel_cells
    plan["budgeted_utilization"] = round(utilization, 5)
    plan["flop_margin_um"] = flop_margin
    plan["legalized_flop_reach"] = flop_reach
    # From here on the plan's reach is the bounds themselves.
    plan["grid_reach_um"] = [grid["plan_reach_um"], grid["plan_dense_reach_um"]]
    plan["plan_reach_um"] = reach
    plan["plan_dense_reach_um"] = dense_reach
    with open(args.plan_json, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(args.plan_tcl, "w") as handle:
        handle.write("set spare_sites {\n")
        for group in added:
            handle.write(f"    {{{group['name']} {group['x0']} {group['y0']} {group['domain']} {int(group['flops'])}}}\n")
        handle.write("}\n")
        handle.write(f"set spare_flopless {{{' '.join(flopless)}}}\n")
        handle.write(f"set spare_domains {{{' '.join(f'{name} {domain}' for name, domain in moved.items())}}}\n")
    in_channels = int(spares.inside(np.array([[group["x"], group["y"]] for group in added]).reshape(-1, 2), channels).sum())
    print(f"spares: {len(names)} planned groups reach {before.max():.1f} um, {before[dense].max():.1f} um for "
          f"{', '.join(settings['spare_dense_units'])} and the fences on the legalized placement, {int(open_cells.sum())} cells, fence points and ports beyond "
          f"the bounds less {MARGIN:g} um ({', '.join(map(str, channel_cells))} of them in the channels); "
          f"{len(added)} groups added, {in_channels} in the channels "
          f"({', '.join(g['name'] for g in added) or 'none'}), "
          f"take them to {after.max():.1f} um and {after[dense].max():.1f} um; budgeted utilization {utilization:.5f}")
    print(f"spares: flops kept in " + ", ".join(
        f"{item['groups']} groups for {item['registers']} {domain} registers" for domain, item in flop_reach.items())
        + f" at {flop_margin:g} um inside the bounds (slack {', '.join(str(item['worst_slack_um']) for item in flop_reach.values())} um), "
        f"{len(flopless)} grid and {sum(not group['flops'] for group in added)} added groups without flops, "
        f"grid groups moved to another clock: {', '.join(f'{name} {domain}' for name, domain in moved.items()) or 'none'}")

if __name__ == "__main__":
    main()
