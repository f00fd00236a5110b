#!/usr/bin/env python3
"""Tables and a picture of the router's over-capacity edges, or two builds' tables side by side."""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
TILE = 100.0
KINDS = ["clock", "scan chain", "scan enable", "reset", "spare tie", "other tie", "hold", "data", "unclassified"]
# Kinds the layout session may write; any other fails the report.
KNOWN_KINDS = set(KINDS)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def area_of(floorplan, x, y):
    if any(inside(box, x, y) for box in floorplan["fit_region"]):
        return "fit cluster fence"
    if any(inside(box, x, y) for box in floorplan["slice_columns"]):
        return "register-file slice fences"
    for macro in floorplan["macros"]:
        if inside((macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]), x, y):
            return "over macros"
    if any(inside(box, x, y) for box in floorplan["channels"]):
        return "bank channels"
    if any(inside(box, x, y) for box in floorplan["halos"]):
        return "macro halos"
    west = min(box[0] for box in floorplan["halos"])
    east = floorplan["east_strip"][0]
    if x < west:
        return "west channel"
    if x >= east:
        return "east strip"
    if y >= floorplan["north_band"][0]:
        return "north band"
    south = max(box[3] for box in floorplan["halos"] if box[1] <= floorplan["core"][1])
    north = min(box[1] for box in floorplan["halos"] if box[1] > south)
    if south <= y < north:
        return "court"
    return "beside the macro rows"


def area_size(floorplan, name, step=10.0):
    core = floorplan["core"]
    count = 0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            count += area_of(floorplan, x, y) == name
            x += step
        y += step
    return count * step * step / 1e6


def measure(options):
    edges = read_table(f"{options.folder}/edges.tsv")
    router = read_table(f"{options.folder}/router_edges.tsv")
    nets = {row["net"]: row for row in read_table(f"{options.folder}/nets.tsv")}
    cells = read_table(f"{options.folder}/cells.tsv")
    with open(options.floorplan) as handle:
        floorplan = json.load(handle)
    if not edges or not router:
        sys.exit("overflow map: no over-capacity edges in the session's tables")
    for row in nets.values():
        if row["kind"] not in KNOWN_KINDS:
            sys.exit(f"overflow map: net {row['net']} of unknown kind {row['kind']!r}")

    summary = {"build": options.name}
    if options.log:
        lines = [line for line in open(options.log) if "GRT-9010" in line]
        if not lines:
            sys.exit(f"overflow map: no GRT-9010 line in {options.log}")
        match = re.search(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", lines[-1])
        summary["router edges"] = int(match.group(1))
        summary["router tracks"] = int(match.group(2))
    summary["grid edges"] = len(edges)
    summary["grid tracks"] = sum(int(row["overflow"]) for row in edges)
    summary["report edges"] = len(router)
    summary["report tracks"] = sum(int(row["congestion"]) for row in router)
    summary["report edges >= 2"] = sum(int(row["congestion"]) >= 2 for row in router)

    # BY LAYER AND DIRECTION
    by_layer = defaultdict(lambda: [0, 0])
    by_direction = defaultdict(lambda: [0, 0])
    for row in edges:
        by_layer[row["layer"]][0] += 1
        by_layer[row["layer"]][1] += int(row["overflow"])
        by_direction[row["direction"]][0] += 1
        by_direction[row["direction"]][1] += int(row["overflow"])
    summary["layers"] = {layer: by_layer[layer] for layer in LAYERS}
    summary["directions"] = {direction: by_direction[direction] for direction in ("vertical", "horizontal")}

    # BY AREA AND TILE
    areas = defaultdict(lambda: Counter())
    tiles = defaultdict(lambda: Counter())
    for row in edges:
        x = (float(row["x0"]) + float(row["x1"])) / 2
        y = (float(row["y0"]) + float(row["y1"])) / 2
        overflow = int(row["overflow"])
        area = area_of(floorplan, x, y)
        areas[area]["edges"] += 1
        areas[area]["tracks"] += overflow
        areas[area][row["layer"]] += overflow
        tile = (int(x // TILE), int(y // TILE))
        tiles[tile]["edges"] += 1
        tiles[tile]["tracks"] += overflow
        tiles[tile][row["layer"]] += overflow
        tiles[tile][area] += overflow
    summary["areas"] = {
        name: dict(values, mm2=round(area_size(floorplan, name), 3))
        for name, values in sorted(areas.items(), key=lambda item: -item[1]["tracks"])}
    summary["tiles"] = []
    for (tx, ty), values in sorted(tiles.items(), key=lambda item: (-item[1]["tracks"], item[0]))[:10]:
        where = max((name for name in values if name not in LAYERS + ["edges", "tracks"]), key=lambda name: values[name])
        summary["tiles"].append({"x": tx * TILE, "y": ty * TILE, "edges": values["edges"], "tracks": values["tracks"],
                                 "layers": {layer: values[layer] for layer in LAYERS}, "area": where})

    # NETS ON THE WORST EDGES
    def kind_counts(rows):
        crossings = Counter()
        distinct = defaultdict(set)
        for row in rows:
            for name in row["nets"].split():
                net = nets.get(name)
                if net is None:
                    sys.exit(f"overflow map: net {name} of the router's report was not classified")
                kind = net["kind"] if net["kind"] != "data" else f"data {net['unit']}"
                crossings[kind] += 1
                distinct[kind].add(name)
        return {kind: [crossings[kind], len(distinct[kind])] for kind in crossings}

    worst = [row for row in router if int(row["congestion"]) >= options.worst]
    summary["worst threshold"] = options.worst
    summary["nets worst"] = kind_counts(worst)
    summary["nets all"] = kind_counts(router)

    counts = Counter(row["kind"] for row in cells)
    summary["cells"] = {kind: counts[kind] for kind in ("clock gate", "spare", "spare tie", "hold", "scan enable buffer", "cell")}
    summary["spare groups"] = len({row["name"].split("_")[1] for row in cells if row["kind"].startswith("spare")})

    with open(f"{options.folder}/overflow.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    text = "\n".join(report_lines([summary]))
    with open(f"{options.folder}/overflow.rpt", "w") as handle:
        handle.write(text + "\n")
    print(text)
    if options.png:
        draw(options, floorplan, edges, cells)


# TABLES
def report_lines(summaries):
    names = [summary["build"] for summary in summaries]
    width = max(12, *(len(name) + 2 for name in names))
    lines = []

    def table(title, rows, column=width):
        lines.append("")
        lines.append(title)
        lines.append(f"{'':40}" + "".join(f"{name:>{column}}" for name in names))
        for label, values in rows:
            lines.append(f"{label:40}" + "".join(f"{value:>{column}}" for value in values))

    def pair(value):
        return f"{value[0]} / {value[1]}" if value else "0 / 0"

    lines.append("Over-capacity gcell edges (edges / tracks over the adjusted capacity)")
    table("Totals", [
        ("router log, last GRT-9010", [pair([s.get("router edges", "-"), s.get("router tracks", "-")]) for s in summaries]),
        ("database grid, per layer", [pair([s["grid edges"], s["grid tracks"]]) for s in summaries]),
        ("router report, layers summed", [pair([s["report edges"], s["report tracks"]]) for s in summaries]),
        (f"report edges at congestion >= {summaries[0]['worst threshold']}", [s["report edges >= 2"] for s in summaries]),
    ])
    table("By layer (database grid)", [(layer, [pair(s["layers"][layer]) for s in summaries]) for layer in LAYERS])
    table("By direction (database grid)",
          [(direction, [pair(s["directions"][direction]) for s in summaries]) for direction in ("vertical", "horizontal")])
    area_names = []
    for summary in summaries:
        area_names += [name for name in summary["areas"] if name not in area_names]
    table("By area: edges / tracks, and tracks on Metal2 Metal3 Metal4 Metal5", [
        (f"{name} ({max(s['areas'].get(name, {}).get('mm2', 0) for s in summaries):.3f} mm2)",
         [area_cell(s["areas"].get(name)) for s in summaries]) for name in area_names], column=26)
    width_area = max(width, 30)
    for summary in summaries:
        lines.append("")
        lines.append(f"Worst {TILE:.0f} um tiles, {summary['build']}: south-west corner, edges / tracks, tracks by layer")
        for tile in summary["tiles"]:
            layer_text = " ".join(str(tile["layers"][layer]) for layer in LAYERS)
            lines.append(f"  ({tile['x']:6.0f}, {tile['y']:6.0f})  {tile['edges']:4d} / {tile['tracks']:4d}   "
                         f"{layer_text:<16} {tile['area']:<{width_area}}")
    kinds = []
    for summary in summaries:
        for key in ("nets worst", "nets all"):
            kinds += [kind for kind in summary[key] if kind not in kinds]
    kinds.sort(key=lambda kind: (KINDS.index(kind.split(" u_")[0].split(" port")[0].split(" top")[0]), kind))
    for key, title in (("nets worst", f"Nets on edges at congestion >= {summaries[0]['worst threshold']}"),
                       ("nets all", "Nets on every over-capacity edge of the report")):
        table(f"{title}: crossings / distinct nets",
              [(kind, [pair(s[key].get(kind)) for s in summaries]) for kind in kinds])
    table("Cells", [(kind, [s["cells"][kind] for s in summaries]) for kind in summaries[0]["cells"]]
          + [("spare groups", [s["spare groups"] for s in summaries])])
    return lines


def area_cell(values):
    if not values:
        return "-"
    return f"{values['edges']}/{values['tracks']} " + ":".join(str(values.get(layer, 0)) for layer in LAYERS)


# PICTURE
COLOURS = {
    "cell": 0xd8d8d8, "macro": 0xa0a0a0, "fence": 0xe08000, "hold": 0x00b0b0, "scan enable buffer": 0x30a030,
    "spare": 0x2040ff, "tie line": 0x7090ff, "clock gate": 0xd000d0,
    "Metal2": 0xff0000, "Metal3": 0x900000, "Metal4": 0xff9000, "Metal5": 0x603000, "text": 0x000000,
}


def draw(options, floorplan, edges, cells):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overflow")
    order = ["cell", "macro", "hold", "scan enable buffer", "tie line", "spare", "fence", "clock gate",
             "Metal2", "Metal4", "Metal3", "Metal5", "text"]
    index = {name: layout.layer(number + 1, 0) for number, name in enumerate(order)}

    # Small cells are drawn larger so that they show at a pixel to the micron.
    grow = {"clock gate": 5.0, "spare": 1.5, "spare tie": 1.5, "scan enable buffer": 1.5, "hold": 0.5}
    for row in cells:
        kind = "spare" if row["kind"] == "spare tie" else row["kind"]
        margin = grow.get(row["kind"], 0.0)
        box = kdb.DBox(float(row["x0"]) - margin, float(row["y0"]) - margin, float(row["x1"]) + margin, float(row["y1"]) + margin)
        top.shapes(index[kind]).insert(box)
    for row in read_table(f"{options.folder}/tie_lines.tsv"):
        points = [kdb.DPoint(float(row["x0"]), float(row["y0"])), kdb.DPoint(float(row["x1"]), float(row["y1"]))]
        top.shapes(index["tie line"]).insert(kdb.DPath(points, 0.8))
    for box in floorplan["fit_region"] + floorplan["slice_columns"]:
        outline = kdb.DPolygon(kdb.DBox(*box))
        top.shapes(index["fence"]).insert(kdb.DPath(list(outline.each_point_hull()) + [kdb.DPoint(box[0], box[1])], 2.0))
    for row in edges:
        box = kdb.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        top.shapes(index[row["layer"]]).insert(box)

    die = floorplan["die"]
    legend = ["over-capacity gcells: Metal2 red, Metal4 orange, Metal3 dark red, Metal5 brown",
              "clock gates magenta, spare groups blue with their tie nets, scan_en buffers green, hold cells cyan",
              "fit cluster and register-file slice fences orange outline, macros grey"]
    for number, line in enumerate(legend):
        text = kdb.DText(f"{options.name}: {line}" if number == 0 else line, kdb.DTrans(die[0] + 10, die[3] + 60 - 25 * number))
        text.size = 16
        top.shapes(index["text"]).insert(text)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "16")
    view.show_layout(layout, False)
    view.max_hier()
    for name in order:
        props = klay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index[name]).layer}/0@1"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(kdb.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 80))
    view.save_image(options.png, 2400, int(2400 * (die[3] - die[1] + 90) / (die[2] - die[0] + 20)))


def compare(options):
    summaries = []
    for path in options.summaries:
        with open(path) as handle:
            summaries.append(json.load(handle))
    print("\n".join(report_lines(summaries)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("map")
    one.add_argument("folder")
    one.add_argument("floorplan")
    one.add_argument("--name", required=True)
    one.add_argument("--log")
    one.add_argument("--png")
    one.add_argument("--worst", type=int, default=2)
    both = commands.add_parser("compare")
    both.add_argument("summaries", nargs="+")
    options = parser.parse_args()
    if options.command == "map":
        measure(options)
    else:
        compare(options)


if __name__ == "__main__":
    main()
