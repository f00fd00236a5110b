#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

MACRO_LEFS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_256x16_c2_bm_bist")

# Row of each macro by unit, and its DEF orientation (FS is MX, pins up; N is R0, pins down).
MACRO_ROWS = {
    "u_bank0": ("S", "FS"), "u_bank1": ("S", "FS"),
    "u_bank2": ("M", "N"), "u_bank3": ("M", "N"),
    "u_fine_tmpl": ("T", "FS"), "u_quarter": ("T", "FS"), "u_coarse_tmpl": ("T", "FS"),
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


NORTH_WEST_HALF = bus("pix_data", 64) + ["pix_first", "pix_last", "pix_valid", "pix_ready"]
NORTH_EAST_HALF = bus("res_data", 64) + ["res_first", "res_last", "res_error", "res_valid", "res_ready"]
WEST_GROUPS = [
    ("upper", ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 14)
     + bus("apb_pwdata", 32) + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "apb_irq"]),
    ("middle", ["clk", "rst_n"]),
    ("lower", ["mbist_start", "mbist_done"] + bus("mbist_fail", 7) + ["scan_mode", "scan_en"]
     + bus("scan_in", 8) + bus("scan_out", 8)),
]
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")


class Unreadable(Exception):
    pass


# READERS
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


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[(name, pin.group(1))] = direction.group(1) if direction else "INOUT"
    if not sizes:
        raise Unreadable("no cells in the LEF files")
    return sizes, directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = int(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "timing": "+ SOURCE TIMING" in match.group(3),
        }
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    layout["pins"] = pins

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append({"box": [int(value) / scale for value in rect.groups()],
                              "soft": "+ SOFT" in entry or "+ PARTIAL" in entry})
    layout["blockages"] = blockages

    regions = {}
    for entry in section(text, "REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            points = [int(value) / scale for value in re.findall(r"-?\d+", match.group(2).split("+")[0])]
            regions[match.group(1)] = [points[index:index + 4] for index in range(0, len(points), 4)]
    layout["regions"] = regions

    groups = {}
    for entry in section(text, "GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = match.group(2)
            region = re.search(r"\+ REGION (\S+)", body)
            members = body.split("+")[0].split()
            groups[match.group(1)] = {"members": [member.replace("\\", "") for member in members],
                                      "region": region.group(1) if region else None}
    layout["groups"] = groups

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            # Connections come before the first property; routed wires after it hold coordinates.
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            pairs = re.findall(r"\( (\S+) (\S+) \)", connections)
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pairs]
    layout["nets"] = nets
    layout["grid_layers"] = set(re.findall(r"\b((?:Top)?Metal\d)\b", section(text, "SPECIALNETS")))
    layout["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) ((?:Top)?Metal\d)\b", section(text, "NETS")))
    return layout


# GEOMETRY
def inside(box, outer, slack=0.005):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


# NETLIST TRACING
class Netlist:
    def __init__(self, layout, sizes, directions):
        self.components = layout["components"]
        self.directions = directions
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pairs in layout["nets"].items():
            for inst, pin in pairs:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pin in layout["pins"] and self.port_is_input(pin, layout):
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.components[inst]["master"]
                if directions.get((master, pin)) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.outputs = {}
        for net, pairs in layout["nets"].items():
            for inst, pin in pairs:
                if inst == "PIN" and not self.port_is_input(pin, layout):
                    self.outputs.setdefault(net, set()).add(pin)

    @staticmethod
    def port_is_input(pin, layout):
        return pin in layout["inputs"]

    def master(self, inst):
        return self.components[inst]["master"]

    def source(self, net, through_gates):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.master(driver[0])
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                pin = "A"
            elif through_gates and re.match(r"sg13g2_s?lgcp", master):
                pin = "CLK"
            else:
                return driver
            net = self.net_of.get((driver[0], pin))
            if net is None:
                return None
        return None

    def clock(self, inst):
        source = self.source(self.net_of.get((inst, "CLK")), True)
        return source[1] if source and source[0] == "PIN" else None

    def buffered(self, net):
        """Nets reached from this one through buffers, delay cells and inverter pairs, at even polarity."""
        polarity = {net: 0}
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                for inst, pin in self.loads.get(current, []):
                    master = self.master(inst)
                    if re.match(r"sg13g2_(buf|dlygate)", master):
                        output, flip = self.net_of.get((inst, "X")), 0
                    elif re.match(r"sg13g2_inv_", master):
                        output, flip = self.net_of.get((inst, "Y")), 1
                    else:
                        continue
                    if output and output not in polarity:
                        polarity[output] = polarity[current] ^ flip
                        following.append(output)
            frontier = following
        return [item for item, odd in polarity.items() if not odd]


def trace_chain(netlist, index):
    net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    chain = []
    seen = set()
    while net is not None:
        reached = netlist.buffered(net)
        if any(f"scan_out[{index}]" in netlist.outputs.get(item, ()) for item in reached):
            return chain, None
        following = [inst for item in reached for inst, pin in netlist.loads.get(item, [])
                     if pin == "SCD" and SCAN_FLOP.match(netlist.master(inst))]
        if len(following) != 1:
            return chain, f"after {len(chain)} flops the chain reaches {len(following)} scan inputs"
        flop = following[0]
        if flop in seen:
            return chain, f"loops at {flop}"
        seen.add(flop)
        chain.append(flop)
        net = netlist.net_of.get((flop, "Q"))
    return chain, f"ends without scan_out[{index}]"


def first_stage(netlist, inst, clocks):
    source = netlist.source(netlist.net_of.get((inst, "D")), False)
    if source is None or source[0] == "PIN":
        return True
    if netlist.master(source[0]).startswith("sg13g2_tie"):
        return True
    other = clocks.get(source[0])
    return other is not None and other != clocks.get(inst)


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("plan_json")
    parser.add_argument("settings")
    parser.add_argument("--routed", action="store_true", help="the layout is routed and may hold no fences")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        with open(args.plan_json) as handle:
            plan = json.load(handle)
        library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        sizes, directions = read_lef(
            [os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
            + [os.path.join(library, "sg13g2_sram", "lef", f"{name}.lef") for name in MACRO_LEFS])
        layout = read_def(args.placed_def)
        with open(args.placed_def) as handle:
            pin_text = section(handle.read(), "PINS")
        layout["inputs"] = {name.replace("\\", "") for name in
                            re.findall(r"-\s+(\S+)\s+\+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION INPUT", pin_text)}
        missing = sorted({component["master"] for component in layout["components"].values()} - set(sizes))
        if missing:
            raise Unreadable(f"no LEF for {missing}")
    except (OSError, KeyError, ValueError, AttributeError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 2

    check = Check()
    components = layout["components"]
    die = layout["die"]
    core = plan["core"]
    halo = settings["macro_halo"]

    def bbox(name):
        component = components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    macros = {name: component for name, component in components.items()
              if component["master"] in MACRO_LEFS}
    cells = {name: component for name, component in components.items()
             if name not in macros and not re.match(r"sg13g2_(fill|decap)", component["master"])}

    # OUTLINE
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.item("die_aspect", 1.59 <= aspect <= 1.61,
               f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.4f} (1.59 to 1.61)")
    row_box = [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
               max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + 3.78]
    check.item("core", inside(row_box, core) and die == plan["die"],
               f"rows within the planned core {core}, die as planned")
    outline = [0.0, 0.0, settings["die_width"], settings["die_height"]]
    check.item("outline", all(abs(value - fixed) < 0.001 for value, fixed in zip(die, outline)),
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, fixed at {outline[2]:.2f} x {outline[3]:.2f} um")
    core_area = area(core)
    macro_area = sum(area(bbox(name)) for name in macros)
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    # The outline was sized from the synthesized cells with scan flops, before placement
    # buffers and resizes them, so that figure comes from the floorplan's own record. The spare
    # cells never pass through synthesis and are added from the layout.
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for name, c in cells.items() if name.startswith("spare_g"))
    outline_utilization = (plan["cell_area"] + spare_area + macro_area) / core_area
    budget = settings["synth_budget"]
    check.item("utilization", outline_utilization <= budget
               and abs(macro_area - plan["macro_area"]) < 1.0,
               f"{outline_utilization:.5f} of the core for the synthesized cells with scan flops, "
               f"{spare_area:.0f} um2 of spare cells and the macros, at most the budget of {budget} "
               f"(the outline was fixed at {settings['freeze_utilization']}; "
               f"{(plan['cell_area'] + macro_area) / core_area:.5f} without the spares), "
               f"{(placed_area + macro_area) / core_area:.4f} as placed")
    if args.routed:
        routed_budget = settings["routed_budget"]
        routed_utilization = (placed_area + macro_area) / core_area
        check.item("routed utilization", routed_utilization <= routed_budget,
                   f"{routed_utilization:.5f} of the core for every placed cell of the routed design "
                   f"({len(cells)} cells, {placed_area:.0f} um2, fillers and decap cells left out) and the "
                   f"macros, at most the budget of {routed_budget}")

    # MACROS
    rows = {}
    for unit, (row, orient) in MACRO_ROWS.items():
        found = [name for name in macros if re.search(rf"(^|[./]){unit}[./]", name)]
        if len(found) != 1:
            check.item(f"macro {unit}", False, f"{len(found)} macros found")
            continue
        name = found[0]
        rows.setdefault(row, []).append(bbox(name))
        check.item(f"macro {unit}", macros[name]["status"] == "FIXED" and macros[name]["orient"] == orient
                   and inside(bbox(name), core),
                   f"{name} {macros[name]['status']} {macros[name]['orient']} (want FIXED {orient}) inside the core")
    check.item("macro count", len(macros) == len(MACRO_ROWS), f"{len(macros)} macros")
    boxes = [bbox(name) for name in macros]
    clashes = sum(overlap(first, second) for index, first in enumerate(boxes) for second in boxes[index + 1:])
    check.item("macro overlap", clashes == 0, f"{clashes} overlapping pairs")
    if "M" in rows and "T" in rows:
        gap = min(box[1] for box in rows["T"]) - max(box[3] for box in rows["M"])
        check.item("row gap M-T", abs(gap - settings["row_gap"]) <= 0.01, f"{gap:.3f} um (want {settings['row_gap']})")

    hard = [blockage["box"] for blockage in layout["blockages"] if not blockage["soft"]]
    for name in sorted(macros):
        box = bbox(name)
        keep = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        covered = any(inside(keep, blockage) for blockage in hard)
        intruders = [cell for cell, component in cells.items() if overlap(bbox(cell), keep)]
        check.item(f"halo {name}", covered and not intruders,
                   f"{halo} um keep-out {'blocked' if covered else 'NOT blocked'}, {len(intruders)} cells inside")
    for channel in plan["channels"]:
        covered = any(inside(channel, blockage) for blockage in hard)
        intruders = [cell for cell in cells if overlap(bbox(cell), channel)]
        check.item(f"channel {channel[0]:.1f} {channel[1]:.1f}", covered and not intruders,
                   f"{'blocked' if covered else 'NOT blocked'}, {len(intruders)} cells inside")
    check.item("channels", len(plan["channels"]) >= 2, f"{len(plan['channels'])} channels between facing macros")

    # FIT-CLUSTER REGIONS
    fences = {name: group for name, group in layout["groups"].items()
              if group["region"] in layout["regions"]
              and any(re.match(r"u_fit[./]", member) for member in group["members"])}
    if "fit_cluster" not in fences and args.routed:
        # The fences are released before the clock tree is built, and later cells may stand in them.
        print("SKIP fit region: no fences in a routed layout, checked on the placed one")
    elif "fit_cluster" not in fences:
        check.item("fit region", False, "no fit_cluster group with a region")
    else:
        total_cells, total_area, worst, outside, units = 0.0, 0.0, (0.0, None), 0, 0
        boxes = []
        for name, group in sorted(fences.items()):
            region = layout["regions"][group["region"]]
            members = [member for member in group["members"] if member in cells]
            member_area = sum(sizes[cells[m]["master"]][0] * sizes[cells[m]["master"]][1] for m in members)
            region_area = sum(area(item) for item in region)
            worst = max(worst, (member_area / region_area, name))
            outside += sum(1 for m in members if not any(inside(bbox(m), item) for item in region))
            units += sum(1 for m in members if re.match(r"u_fit[./]", m))
            total_cells += member_area
            total_area += region_area
            boxes += region
        stray = sum(1 for name in cells if re.match(r"u_fit[./]", name)) - units
        corner = any(abs(item[2] - core[2]) < 0.01 and abs(item[3] - core[3]) < 0.01 for item in boxes)
        # The fences are sized from the synthesized cells; repair may grow them a little.
        sized = max(plan["fit_density"], plan["slice_density"]) <= settings["fit_density"]
        check.item("fit region", sized and total_cells / total_area <= settings["fit_density"] + 0.05
                   and not outside and not stray and corner,
                   f"{len(fences)} fences sized at {plan['fit_density']:.3f} and {plan['slice_density']:.3f} "
                   f"(at most {settings['fit_density']}), placed {total_cells:.0f} um2 of cells in "
                   f"{total_area:.0f} um2 at {total_cells / total_area:.3f}, densest {worst[1]} at "
                   f"{worst[0]:.3f}, {outside} cells outside their fence, {stray} u_fit cells in no fence, "
                   f"{'anchored' if corner else 'NOT anchored'} at the north-east corner")

    # EDGE-SAMPLER REGION
    edge_group = layout["groups"].get("edge_sampler")
    if edge_group is None and args.routed:
        print("SKIP edge region: no fences in a routed layout, checked on the placed one")
    else:
        region = layout["regions"].get(edge_group["region"], []) if edge_group else []
        sampler = [name for name in cells if re.match(r"u_edge[./]", name)]
        outside = [name for name in sampler if not any(inside(bbox(name), item) for item in region)]
        planned = bool(region) and all(inside(item, plan["edge_region"]) and inside(plan["edge_region"], item)
                                       for item in region[:1])
        check.item("edge region", planned and sampler and not outside,
                   f"{len(sampler)} u_edge cells, {len(outside)} outside the region "
                   f"{'as planned' if planned else 'NOT as planned'} at {plan['edge_region']}")

    # PINS
    pins = layout["pins"]
    planned = NORTH_WEST_HALF + NORTH_EAST_HALF + [name for _, names in WEST_GROUPS for name in names]
    missing = [name for name in planned if name not in pins or pins[name]["x"] is None]
    extra = sorted(set(pins) - set(planned))
    check.item("pin set", not missing and not extra, f"{len(missing)} planned pins missing, unplanned {extra}")
    if not missing:
        middle = (die[0] + die[2]) / 2
        north = sorted(NORTH_WEST_HALF + NORTH_EAST_HALF, key=lambda name: pins[name]["x"])
        on_edge = all(abs(pins[name]["y"] - die[3]) < 1.0 and pins[name]["layer"] == settings["north_pin_layer"]
                      for name in north)
        halves = (all(pins[name]["x"] < middle for name in NORTH_WEST_HALF)
                  and all(pins[name]["x"] > middle for name in NORTH_EAST_HALF))
        order = north == NORTH_WEST_HALF + NORTH_EAST_HALF
        wrong = next((f"{want} where {got} is" for want, got in zip(NORTH_WEST_HALF + NORTH_EAST_HALF, north)
                      if want != got), "none")
        check.item("north pins", on_edge and halves and order,
                   f"{len(north)} pins on the north edge on {settings['north_pin_layer']}: "
                   f"{'in' if order else 'NOT in'} order (first misplaced: {wrong}), "
                   f"halves {'kept' if halves else 'MIXED'}")
        west_edge = all(abs(pins[name]["x"] - die[0]) < 1.0 and pins[name]["layer"] == settings["west_pin_layer"]
                        for _, names in WEST_GROUPS for name in names)
        spans = [(group, min(pins[n]["y"] for n in names), max(pins[n]["y"] for n in names))
                 for group, names in WEST_GROUPS]
        stacked = all(spans[index][1] > spans[index + 1][2] for index in range(len(spans) - 1))
        height = die[3] - die[1]
        thirds = spans[0][1] >= die[1] + height / 2 and spans[2][2] <= die[1] + height / 2
        check.item("west pins", west_edge and stacked and thirds,
                   "; ".join(f"{group} {low:.0f} to {high:.0f} um" for group, low, high in spans)
                   + f", on the west edge on {settings['west_pin_layer']}" if west_edge else ", NOT all on the west edge")

    # SCAN CHAINS
    netlist = Netlist(layout, sizes, directions)
    plain = [name for name, component in cells.items()
             if re.match(r"sg13g2_s?df", component["master"]) and not SCAN_FLOP.match(component["master"])]
    flops = [name for name, component in cells.items() if SCAN_FLOP.match(component["master"])]
    resized = sum(1 for flop in flops if cells[flop]["master"] != settings["scan_flop"])
    check.item("scan flops", not plain and flops, f"{len(flops)} scan flops ({resized} resized from "
               f"{settings['scan_flop']}), {len(plain)} flops without scan")
    clocks = {flop: netlist.clock(flop) for flop in flops}
    chained = set()
    lengths = []
    for index in range(int(settings["scan_chains"])):
        chain, problem = trace_chain(netlist, index)
        want = "pclk" if index >= settings["core_chains"] else "clk"
        domains = {clocks.get(flop) for flop in chain}
        tail = chain[-1] if chain else None
        ends_on_sync = tail is not None and first_stage(netlist, tail, clocks)
        chained.update(chain)
        lengths.append(len(chain))
        check.item(f"chain {index}", problem is None and domains == {want} and not ends_on_sync,
                   f"{len(chain)} flops on {sorted(d or 'no clock' for d in domains)} (want {want})"
                   + (f", {problem}" if problem else "")
                   + (", ends on a synchronizer first stage" if ends_on_sync else ""))
    core_lengths = lengths[:int(settings["core_chains"])]
    balance = max(core_lengths) / max(1, min(core_lengths))
    check.item("chain balance", balance <= 1.10, f"clk chains {min(core_lengths)} to {max(core_lengths)} flops, "
               f"ratio {balance:.3f} (at most 1.10)")
    check.item("chain cover", chained == set(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")

    # ROUTING LAYERS
    signal = [settings["signal_bottom"], settings["signal_top"]]
    pin_layers = {pin["layer"] for pin in pins.values()}
    check.item("routing layers", settings["signal_top"] == "Metal5" and set(signal) <= set(SIGNAL_LAYERS)
               and pin_layers <= set(SIGNAL_LAYERS) and layout["wire_layers"] <= set(SIGNAL_LAYERS),
               f"signals {signal[0]} to {signal[1]}, pins on {sorted(pin_layers)}, "
               f"wires on {sorted(layout['wire_layers']) or 'none yet'}")
    grid = layout["grid_layers"]
    check.item("grid layers", grid <= set(GRID_LAYERS) and {"Metal1", "Metal5", "TopMetal1"} <= grid,
               f"supply wiring on {sorted(grid)} (rails, straps and vias, TopMetal2 left to the chip)")

    print(f"{'FAILED' if check.failed else 'PASSED'}: {check.failed} of the items above failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
