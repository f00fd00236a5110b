#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

import numpy as np

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GROUP_ROWS = 3
DEMAND_STEP = 20.0
SITE_STEP = 20.0
ROUNDS = 40

# The widest row of a group: a scan flop, a tie cell and two 2-input gates.
GROUP_WIDTH = 16.8 + 1.92 + 2 * 1.92


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", text, re.M):
        value = match.group(2).strip("{}")
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value.split()
    return settings


def inside(points, boxes, margin_x=0.0, margin_y=0.0):
    hit = np.zeros(len(points), bool)
    for x0, y0, x1, y1 in boxes:
        hit |= ((points[:, 0] >= x0 - margin_x) & (points[:, 0] <= x1 + margin_x)
                & (points[:, 1] >= y0 - margin_y) & (points[:, 1] <= y1 + margin_y))
    return hit


def lattice(core, step, margin_x=0.0, margin_y=0.0):
    xs = np.arange(core[0] + margin_x + step / 2, core[2] - margin_x, step)
    ys = np.arange(core[1] + margin_y + step / 2, core[3] - margin_y, step)
    return np.array([(x, y) for y in ys for x in xs])


def scaled_distance(sites, demand, reach):
    distance = (np.abs(sites[:, None, 0] - demand[None, :, 0])
                + np.abs(sites[:, None, 1] - demand[None, :, 1]))
    return (distance / reach[None, :]).astype(np.float32)


# Group centres on the 20 um lattice overlap one site apart in x, since a group is wider.
def clashes(sites, others):
    if len(others) == 0:
        return np.zeros(len(sites), bool)
    return ((np.abs(sites[:, None, 0] - others[None, :, 0]) < GROUP_WIDTH + SITE_WIDTH)
            & (np.abs(sites[:, None, 1] - others[None, :, 1]) < GROUP_ROWS * ROW_HEIGHT)).any(axis=1)


def greedy_cover(scaled, scale, limit, sites):
    covers = scaled <= scale
    open_points = np.ones(scaled.shape[1], bool)
    free = np.ones(len(sites), bool)
    chosen = []
    while open_points.any():
        if len(chosen) == limit:
            return None
        gain = np.where(free, covers[:, open_points].sum(axis=1), -1)
        best = int(np.argmax(gain))
        if gain[best] <= 0:
            return None
        chosen.append(best)
        open_points &= ~covers[best]
        free &= ~clashes(sites, sites[[best]])
    return chosen


# FLOP PLAN
# A group's flop slots lie at the west end of its first two rows. The pclk registers are few and
# tight, so pclk is covered first, and clk then from the groups left. Greedy cover in both, and
# pclk takes a group that is the last to reach some clk register only where no other group
# serves, preferring the groups that are on pclk already. Should clk still be left without a
# group, the group that reaches most of its stranded registers is kept from pclk and the cover
# starts again. A chosen group whose registers all have another chosen group is dropped.
FLOP_DOMAINS = ("pclk", "clk")


class Stranded(Exception):
    pass

FLOP_WIDTH = 16.8


def flop_slots(corners):
    corners = np.asarray(corners, float).reshape(-1, 2)
    x = corners[:, 0] + FLOP_WIDTH / 2
    return np.stack([np.column_stack((x, corners[:, 1] + ROW_HEIGHT / 2)),
                     np.column_stack((x, corners[:, 1] + 1.5 * ROW_HEIGHT))], axis=1)


def flop_distance(points, slots):
    return np.minimum(*(np.abs(slots[:, None, slot, 0] - points[None, :, 0])
                        + np.abs(slots[:, None, slot, 1] - points[None, :, 1]) for slot in range(2)))


def cover_domains(covers, domains, current, reserved):
    assigned = np.array([None] * len(current))
    for rank, domain in enumerate(FLOP_DOMAINS):
        reach = covers[:, domains == domain]
        later = covers[:, np.isin(domains, FLOP_DOMAINS[rank + 1:])]
        free = (assigned == None) & ~(reserved if rank == 0 else False)  # noqa: E711
        left = np.ones(reach.shape[1], bool)
        chosen = []
        while left.any():
            gain = np.where(free, reach[:, left].sum(axis=1) + 0.5 * (current == domain), 0)
            open_groups = assigned == None  # noqa: E711
            open_groups[chosen] = False
            last = later[:, later[open_groups].sum(axis=0) == 1].any(axis=1)
            if (gain[~last] >= 1).any():
                gain[last] = 0
            best = int(np.argmax(gain))
            if gain[best] < 1:
                return assigned, domain, np.flatnonzero(domains == domain)[left]
            chosen.append(best)
            free[best] = False
            left &= ~reach[best]
        for group in reversed(list(chosen)):
            others = [item for item in chosen if item != group]
            if others and reach[others].any(axis=0)[reach[group]].all():
                chosen.remove(group)
        assigned[chosen] = domain
    return assigned, None, None


def plan_flops(points, domains, bounds, slots, current, labels):
    covers = flop_distance(points, slots) <= np.asarray(bounds)[None, :]
    domains = np.asarray(domains)
    current = np.asarray(current)
    reserved = np.zeros(len(slots), bool)
    while True:
        assigned, domain, stranded = cover_domains(covers, domains, current, reserved)
        if domain is None:
            return list(assigned)
        needed = np.where(reserved, 0, covers[:, stranded].sum(axis=1))
        if domain == FLOP_DOMAINS[0] or needed.max() == 0:
            raise Stranded(f"no group is within reach of {domain} register {labels[stranded[0]]} "
                           f"and {len(stranded) - 1} others")
        reserved[int(np.argmax(needed))] = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("settings")
    parser.add_argument("reference")
    parser.add_argument("plan_json")
    parser.add_argument("plan_tcl")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.reference) as handle:
        reference = json.load(handle)
    settings = read_settings(args.settings)
    count = int(settings["spare_groups"])
    reach = settings["spare_reach"]
    dense_reach = settings["spare_dense_reach"]
    core = floorplan["core"]
    blocked = floorplan["halos"] + floorplan["channels"]
    fit = floorplan["fit_region"]

    # DEMAND
    # Standard-cell area outside the halos, the channels included, on a lattice and within a
    # bin of where the reference placement had cells. The fit cluster's fences, its register-file
    # slices and the bins where u_regs and u_ctrl sat take the tighter bound.
    bin_size = reference["bin_um"]
    demand = lattice(core, DEMAND_STEP)
    demand = demand[~inside(demand, floorplan["halos"])]
    occupied = [[x, y, x + bin_size, y + bin_size] for x, y in reference["block"]["bins"]]
    demand = demand[inside(demand, occupied, bin_size, bin_size)]
    zones = fit + floorplan["slice_columns"]
    for unit in settings["spare_dense_units"]:
        if unit in reference["units"]:
            zones += [[x - bin_size, y - bin_size, x + 2 * bin_size, y + 2 * bin_size]
                      for x, y in reference["units"][unit]["bins"]]
    dense = inside(demand, zones)

    # The grid is held to the bounds widened by spare_grid_scale. The top-up after global
    # placement holds the placed cells to the bounds themselves, so a coarse grid leaves it the
    # fewest groups to add in all.
    grid_scale = settings["spare_grid_scale"]
    demand_reach = np.where(dense, dense_reach, reach) * grid_scale

    # SITES
    # A group takes three rows, clear of macros, halos and blockages, and lies whole inside or
    # outside each fence box, so that it can join the fence's group.
    height = GROUP_ROWS * ROW_HEIGHT
    half_width = GROUP_WIDTH / 2
    half_height = height / 2
    centres = lattice(core, SITE_STEP, half_width + SITE_WIDTH, half_height + ROW_HEIGHT)
    keep = ~inside(centres, blocked, half_width, half_height)
    for x0, y0, x1, y1 in fit + floorplan["slice_columns"]:
        crossing = inside(centres, [[x0, y0, x1, y1]], half_width, half_height) \
            & ~inside(centres, [[x0 + half_width, y0 + half_height, x1 - half_width, y1 - half_height]])
        keep &= ~crossing
    centres = centres[keep]

    # COVER
    # The groups must meet the widened bounds by greedy cover, and then the smallest scale of
    # them that they meet is sought. The groups left over go to the points that are farthest in scaled
    # distance.
    scaled = scaled_distance(centres, demand, demand_reach)
    low, high = 0.5, 1.0
    best = greedy_cover(scaled, high, count, centres)
    if best is None:
        needed = greedy_cover(scaled, high, len(centres), centres)
        sys.exit(f"spares: {count} groups do not meet {grid_scale:g} times the bounds, and the greedy "
                 f"cover needs {len(needed) if needed else 'more than the sites'} groups to meet them")
    while high - low > 0.01:
        middle = (low + high) / 2
        chosen = greedy_cover(scaled, middle, count, centres)
        if chosen is None:
            low = middle
        else:
            high, best = middle, chosen
    chosen = list(best)
    while len(chosen) < count:
        worst = int(np.argmax(scaled[chosen].min(axis=0)))
        chosen.append(int(np.argmin(scaled[:, worst] + 1e3 * clashes(centres, centres[chosen]))))

    # IMPROVE
    # Minimax rounds: each point goes to its nearest group, and each group moves to the site
    # that brings the farthest of its points nearest. The best round is kept.
    chosen = np.array(chosen)
    best_scale = float(scaled[chosen].min(axis=0).max())
    best_chosen = chosen.copy()
    for _ in range(ROUNDS):
        nearest = scaled[chosen].argmin(axis=0)
        for slot in range(count):
            members = nearest == slot
            if members.any():
                others = centres[np.delete(chosen, slot)]
                cost = scaled[:, members].max(axis=1) + 1e3 * clashes(centres, others)
                chosen[slot] = int(np.argmin(cost))
        round_scale = float(scaled[chosen].min(axis=0).max())
        if round_scale < best_scale - 1e-4:
            best_scale, best_chosen = round_scale, chosen.copy()
    chosen = list(best_chosen)
    scale = float(scaled[chosen].min(axis=0).max())
    for slot, index in enumerate(chosen):
        if clashes(centres[[index]], centres[np.delete(chosen, slot)])[0]:
            sys.exit(f"spares: the group at {centres[index]} overlaps another")

    # SNAP
    # Lower-left corners on the site and row grid, ordered by row then by x.
    groups = []
    for index in chosen:
        x, y = centres[index]
        x0 = core[0] + round((x - half_width - core[0]) / SITE_WIDTH) * SITE_WIDTH
        y0 = core[1] + round((y - half_height - core[1]) / ROW_HEIGHT) * ROW_HEIGHT
        groups.append((round(y0, 3), round(x0, 3)))
    groups.sort()

    # DOMAINS
    # Groups in the APB bridge's area take pclk, and at least one group does.
    bridge = reference["bridge"]
    plan_groups = []
    for number, (y0, x0) in enumerate(groups):
        centre = (x0 + GROUP_WIDTH / 2, y0 + height / 2)
        in_bridge = bridge[0] <= centre[0] <= bridge[2] and bridge[1] <= centre[1] <= bridge[3]
        plan_groups.append({"name": f"g{number:03d}", "x0": x0, "y0": y0,
                            "x": round(centre[0], 3), "y": round(centre[1], 3),
                            "domain": "pclk" if in_bridge else "clk"})
    if not any(group["domain"] == "pclk" for group in plan_groups):
        centre = ((bridge[0] + bridge[2]) / 2, (bridge[1] + bridge[3]) / 2)
        nearest = min(plan_groups, key=lambda group: abs(group["x"] - centre[0]) + abs(group["y"] - centre[1]))
        nearest["domain"] = "pclk"

    # REPORT
    plan = {
        "groups": plan_groups,
        "scale": round(scale, 4),
        "plan_reach_um": round(scale * grid_scale * reach + DEMAND_STEP, 1),
        "plan_dense_reach_um": round(scale * grid_scale * dense_reach + DEMAND_STEP, 1),
        "dense_zones": [[round(value, 3) for value in zone] for zone in zones],
        "demand_points": int(len(demand)),
        "dense_points": int(dense.sum()),
        "sites": int(len(centres)),
    }
    with open(args.plan_json, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    with open(args.plan_tcl, "w") as handle:
        handle.write("set spare_sites {\n")
        for group in plan_groups:
            handle.write(f"    {{{group['name']} {group['x0']} {group['y0']} {group['domain']}}}\n")
        handle.write("}\n")
    pclk = sum(group["domain"] == "pclk" for group in plan_groups)
    fenced = sum(inside(np.array([[group["x"], group["y"]]]), fit)[0] for group in plan_groups)
    print(f"spares: {count} groups ({pclk} on pclk, {fenced} in the fit cluster) over {len(demand)} points, "
          f"{int(dense.sum())} of them dense; every point within {scale * grid_scale:.3f} times the bounds "
          f"({scale * grid_scale * reach:.0f} um, {scale * grid_scale * dense_reach:.0f} um dense)")


if __name__ == "__main__":
    main()
