#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
COURT_UNITS = ("u_corr", "u_score", "u_edge")
FIT_UNIT = "u_fit"

# Row S and row T face up (MX), row M faces down into the court (R0).
ROWS = {
    "S": (("u_bank0", "u_bank1"), "MX"),
    "M": (("u_bank2", "u_bank3"), "R0"),
    "T": (("u_fine_tmpl", "u_quarter", "u_coarse_tmpl"), "MX"),
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def spare_area(path, settings):
    """Area of the spare groups that the spares stage adds, from flow/settings.tcl and the kit's LEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+spare_group\s+\{([^}]*)\}", text, re.M)
    if not match:
        sys.exit(f"floorplan: no spare_group in {path}")
    words = match.group(1).split()
    group = dict(zip(words[0::2], (int(count) for count in words[1::2])))

    tie = re.search(r"^\s*set\s+spare_tie\s+(\S+)", text, re.M)
    if not tie:
        sys.exit(f"floorplan: no spare_tie in {path}")
    group[tie.group(1)] = group.get(tie.group(1), 0) + int(settings["spare_ties"])
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                       "sg13g2_stdcell.lef")
    sizes = {}
    with open(lef) as handle:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                                               re.M | re.S):
            sizes[macro] = float(width) * float(height)
    missing = sorted(set(group) - set(sizes))
    if missing:
        sys.exit(f"floorplan: no LEF size for the spare cells {missing}")
    return settings["spare_groups"] * sum(sizes[master] * count for master, count in group.items())


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def find_macro(macros, unit):
    pattern = re.compile(r"(^|[./])" + re.escape(unit) + r"([./\\]|$)")
    found = [macro for macro in macros if pattern.search(macro["name"])]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro under {unit}, found {len(found)}")
    return found[0]


def box(x0, y0, x1, y1):
    return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure")
    parser.add_argument("settings")
    parser.add_argument("plan_json")
    parser.add_argument("plan_tcl")
    args = parser.parse_args()

    with open(args.measure) as handle:
        measure = json.load(handle)
    settings = read_settings(args.settings)
    halo = settings["macro_halo"]

    # OUTLINE
    macro_area = sum(macro["width"] * macro["height"] for macro in measure["macros"])
    margin_x = snap_up(settings["core_margin"], SITE_WIDTH)
    margin_y = snap_up(settings["core_margin"], ROW_HEIGHT)
    die = box(0, 0, settings["die_width"], settings["die_height"])
    core_width = snap(die[2] - 2 * margin_x, SITE_WIDTH)
    core_height = snap(die[3] - 2 * margin_y, ROW_HEIGHT)
    if abs(core_width + 2 * margin_x - die[2]) > 1e-6 or abs(core_height + 2 * margin_y - die[3]) > 1e-6:
        sys.exit(f"floorplan: the die {die[2]} x {die[3]} um is off the site and row grid")
    core = box(margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    utilization = (measure["cell_area"] + macro_area) / (core_width * core_height)
    spares = spare_area(args.settings, settings)
    budgeted = (measure["cell_area"] + spares + macro_area) / (core_width * core_height)
    if budgeted > settings["synth_budget"]:
        sys.exit(f"floorplan: the synthesized cells, {spares:.0f} um2 of spares and the macros take "
                 f"{budgeted:.4f} of the core, over the budget of {settings['synth_budget']}")

    # MACRO ROWS
    by_unit = {}
    for row, (units, _) in ROWS.items():
        for unit in units:
            by_unit[unit] = find_macro(measure["macros"], unit)
    bank = by_unit["u_bank0"]
    row_x = core[0] + snap(settings["west_channel"], SITE_WIDTH)
    court_width = 2 * bank["width"] + settings["bank_gap"]
    court_height = settings["court_height"]
    court_area = sum(measure["units"].get(unit, 0.0) for unit in COURT_UNITS)
    court_density = court_area / (court_width * (court_height - 2 * halo))

    row_y = {"S": core[1]}
    row_y["M"] = snap_up(row_y["S"] + bank["height"] + court_height, ROW_HEIGHT)
    row_y["T"] = row_y["M"] + bank["height"] + settings["row_gap"]

    places = []
    extents = {}
    for row, (units, orient) in ROWS.items():
        x = row_x
        for index, unit in enumerate(units):
            macro = by_unit[unit]
            places.append({"name": macro["name"], "unit": unit, "row": row,
                           "x": round(x, 3), "y": round(row_y[row], 3), "orient": orient,
                           "width": macro["width"], "height": macro["height"]})
            extents[unit] = box(x, row_y[row], x + macro["width"], row_y[row] + macro["height"])
            # The first gap of every row lines up with the bank gap; later ones share one halo.
            gap = settings["bank_gap"] if index == 0 else halo
            x = snap_up(x + macro["width"] + gap, SITE_WIDTH)

    # KEEP-OUTS
    halos = [box(max(e[0] - halo, core[0]), max(e[1] - halo, core[1]), min(e[2] + halo, core[2]),
                 min(e[3] + halo, core[3])) for e in extents.values()]
    channels = []
    for left, right in (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3"), ("u_fine_tmpl", "u_quarter")):
        low = max(extents[left][1], extents[right][1])
        high = min(extents[left][3], extents[right][3])
        channels.append(box(extents[left][2] + halo, low, extents[right][0] - halo, high))
    # The channel of rows M and T runs on through the gap between the rows, which no halo covers.
    if channels[2][1] - channels[1][3] <= settings["row_gap"] + 2 * halo:
        channels[1] = box(channels[1][0], channels[1][1], channels[1][2], channels[2][3])
        del channels[2]

    # EDGE-SAMPLER REGION
    # The edge sampler takes the north-east corner of the court, under row M and beside the fit
    # cluster, at edge_density.
    court = box(extents["u_bank0"][0] - halo, extents["u_bank0"][3] + halo,
                extents["u_bank3"][2] + halo, extents["u_bank2"][1] - halo)
    edge_width = snap(settings["edge_width"], SITE_WIDTH)
    edge_height = snap_up(measure["units"]["u_edge"] / settings["edge_density"] / edge_width, ROW_HEIGHT)
    edge = box(court[2] - edge_width, court[3] - edge_height, court[2], court[3])
    if edge[1] < court[1]:
        sys.exit("floorplan: the edge-sampler region does not fit the court")

    north_bottom = max(extent[3] for extent in extents.values()) + halo
    strip_left = max(extent[2] for extent in extents.values()) + halo
    north_height = core[3] - north_bottom
    strip_width = core[2] - strip_left
    if north_height < 4 * halo or strip_width < 4 * halo:
        sys.exit(f"floorplan: north band {north_height:.1f} um or east strip {strip_width:.1f} um too narrow")

    # REGISTER-FILE SLICES
    # One column per bit slice, side by side in the north band at the east end. A column no
    # taller than the slice height keeps every entry flop within 450 um of its operand flops.
    slices = measure["regfile_slices"]
    if not slices:
        sys.exit("floorplan: no register-file slices found")
    density = settings["fit_density"]
    slice_height = snap(min(settings["slice_height"], north_height), ROW_HEIGHT)
    if slice_height > north_height:
        slice_height -= ROW_HEIGHT
    slice_width = snap_up(max(slices) / density / slice_height, SITE_WIDTH)
    block_left = core[2] - len(slices) * slice_width
    block_bottom = core[3] - slice_height
    columns = [box(block_left + index * slice_width, block_bottom, block_left + (index + 1) * slice_width, core[3])
               for index in range(len(slices))]

    # FIT-CLUSTER REGION
    # A square in the north-east corner when the north band is tall enough; otherwise the
    # region keeps the full band height and runs down the east strip, sized to stay near square.
    # Snapping and the slice columns' carve can leave the rest of the cluster a little over the
    # density, so the region grows a row at a time until it is not.
    rest_area = (measure["units"][FIT_UNIT] - sum(slices)) / density
    region_area = rest_area + len(slices) * slice_width * slice_height
    for attempt in range(20):
        side = math.sqrt(region_area)
        if side <= north_height:
            side = snap_up(side, ROW_HEIGHT)
            outline = [box(core[2] - side, core[3] - side, core[2], core[3])]
        else:
            side = (region_area + strip_width * north_height) / (north_height + strip_width)
            if side <= strip_width:
                side = snap_up(side, ROW_HEIGHT)
                outline = [box(core[2] - side, core[3] - side, core[2], core[3])]
            else:
                side = snap_up(side, ROW_HEIGHT)
                outline = [box(core[2] - side, north_bottom, core[2], core[3]),
                           box(strip_left, core[3] - side, core[2], north_bottom)]
        top = outline[0]
        if block_left < top[0] or block_bottom < top[1]:
            sys.exit("floorplan: the register-file slices do not fit the fit-cluster region")
        if min(item[1] for item in outline) < core[1] or min(item[0] for item in outline) < core[0]:
            sys.exit("floorplan: the fit-cluster region does not fit the core")
        # The rest of the cluster takes the outline less the slice columns.
        fit = [box(top[0], top[1], block_left, top[3])]
        if block_bottom - top[1] >= ROW_HEIGHT:
            fit.append(box(block_left, top[1], top[2], block_bottom))
        fit += outline[1:]
        fit_area = sum((item[2] - item[0]) * (item[3] - item[1]) for item in fit)
        if round((measure["units"][FIT_UNIT] - sum(slices)) / fit_area, 4) <= density:
            break
        region_area += ROW_HEIGHT * side
    else:
        sys.exit("floorplan: the fit-cluster region stays over its density")
    column_area = slice_width * slice_height

    plan = {
        "die": die, "core": core, "utilization": round(utilization, 5),
        "spare_area": round(spares, 1), "budgeted_utilization": round(budgeted, 5),
        "cell_area": measure["cell_area"], "macro_area": round(macro_area, 1),
        "court_height": court_height, "court_density": round(court_density, 4), "court": court, "edge_region": edge,
        "north_band": [round(north_bottom, 3), core[3]],
        "east_strip": [round(strip_left, 3), core[2]],
        "macros": places, "halos": halos, "channels": channels,
        "fit_region": fit, "fit_area": measure["units"][FIT_UNIT],
        "fit_density": round((measure["units"][FIT_UNIT] - sum(slices)) / fit_area, 4),
        "slice_columns": columns, "slice_density": round(max(slices) / column_area, 4),
    }
    with open(args.plan_json, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")

    with open(args.plan_tcl, "w") as handle:
        handle.write(f"# Written by flow/floorplan.py from {args.measure}.\n")
        handle.write(f"set die_area {{{' '.join(map(str, die))}}}\n")
        handle.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        handle.write("set macro_places {\n")
        for place in places:
            handle.write(f"    {{{{{place['name']}}} {place['x']} {place['y']} {place['orient']}}}\n")
        handle.write("}\n")
        for name, boxes in (("halo_boxes", halos), ("channel_boxes", channels), ("edge_boxes", [edge]), ("fit_boxes", fit),
                            ("slice_boxes", columns)):
            handle.write(f"set {name} {{\n")
            for item in boxes:
                handle.write(f"    {{{' '.join(map(str, item))}}}\n")
            handle.write("}\n")

    print(f"die {die[2]:.2f} x {die[3]:.2f} um, aspect {die[2] / die[3]:.4f}, "
          f"utilization {utilization:.4f} ({budgeted:.4f} with the spares, budget {settings['synth_budget']}), court {court_height:.2f} um at {court_density:.3f}, "
          f"fit region {fit_area:.0f} um2 at {plan['fit_density']:.3f}, "
          f"{len(columns)} slices of {slice_width:.2f} x {slice_height:.2f} um at {plan['slice_density']:.3f}")


if __name__ == "__main__":
    main()
