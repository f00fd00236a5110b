#!/usr/bin/env python3
"""Draw where the ECO's new cells lie, as SVG.

New cells (or the spares that a metal-only edit used) are red, the release's cells of u_regs
blue and of u_ctrl green, and the SRAM macros grey. With --start-def, each net whose wiring
differs from the start layout is drawn in orange, and the list of them is written beside the
picture.
"""
import argparse
import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", re.M)
NET = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


# Each regular net's routing, as written in the NETS section
def net_wiring(text):
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    wiring = {}
    for name, body in NET.findall(section):
        at = body.find("+ ROUTED")
        wiring[name] = body[at:] if at >= 0 else ""
    return wiring


# The wire segments of a net's routing, in microns
def segments(routing, units):
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        points = []
        for x, y in POINT.findall(statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        found += list(zip(points, points[1:]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("release_cells")
    parser.add_argument("svg")
    parser.add_argument("--macro-size", action="append", default=[], help="MASTER=WIDTHxHEIGHT in um")
    parser.add_argument("--start-def", help="the layout that the ECO started from")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {}
    for item in options.macro_size:
        master, size = item.split("=")
        sizes[master] = [float(value) for value in size.split("x")]
    release = set(open(options.release_cells).read().split())

    width = 1200.0
    scale = width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return x * scale, height - y * scale

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    counts = {"new": 0}
    for name, master, x, y, orient in COMPONENT.findall(section):
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            macro_width, macro_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            left, top = point(x, y + macro_height)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{macro_width * scale:.1f}" '
                          f'height="{macro_height * scale:.1f}" fill="#d0d0d0" stroke="#808080"/>')
            continue
        if name.startswith("FILLER_"):
            continue
        left, top = point(x, y)
        if name not in release:
            counts["new"] += 1
            shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="4" fill="#d00000"/>')
        elif name.startswith("u_regs."):
            shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="0.8" fill="#6080ff"/>')
        elif name.startswith("u_ctrl."):
            shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="0.8" fill="#20a040"/>')
    if options.start_def:
        before = net_wiring(open(options.start_def).read())
        after = net_wiring(text)
        changed = sorted(name for name in after if after[name] != before.get(name))
        for name in changed:
            # As thin boxes, which every SVG renderer fills
            for (x0, y0), (x1, y1) in segments(after[name], units):
                (left0, top0), (left1, top1) = point(x0, y0), point(x1, y1)
                left, top = min(left0, left1) - 1, min(top0, top1) - 1
                shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{abs(left1 - left0) + 2:.1f}" '
                              f'height="{abs(top1 - top0) + 2:.1f}" fill="#ff8000"/>')
        with open(re.sub(r"\.svg$", "", options.svg) + "_rerouted.txt", "w") as listing:
            listing.writelines(f"{name}\n" for name in changed)
        print(f"{options.svg}: {len(changed)} nets rerouted against {options.start_def}")
    with open(options.svg, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        svg.write("\n".join(shapes) + "\n</svg>\n")
    print(f"{options.svg}: {counts['new']} new cells drawn")


if __name__ == "__main__":
    main()
