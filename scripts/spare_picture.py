#!/usr/bin/env python3

import argparse
import json
import re

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", re.M)
UNIT_COLOURS = {"u_fit.": "#f0b060", "u_regs.": "#6080ff", "u_ctrl.": "#20a040"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("floorplan")
    parser.add_argument("plan")
    parser.add_argument("svg")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    with open(options.floorplan) as handle:
        floorplan = json.load(handle)
    with open(options.plan) as handle:
        plan = json.load(handle)

    width = 1400.0
    scale = width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def rect(x0, y0, x1, y1, style):
        return (f'<rect x="{x0 * scale:.1f}" y="{height - y1 * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                f'height="{(y1 - y0) * scale:.1f}" {style}/>')

    # MACROS AND FENCES
    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for macro in floorplan["macros"]:
        shapes.append(rect(macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"],
                           'fill="#d0d0d0" stroke="#808080"'))
    for box in floorplan["fit_region"]:
        shapes.append(rect(*box, 'fill="none" stroke="#c08000" stroke-dasharray="6,4"'))

    # CELLS
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for index, (name, master, x, y, orient) in enumerate(COMPONENT.findall(section)):
        if name.startswith("spare_g") or re.match(r"sg13g2_(fill|decap|antenna)", master):
            continue
        colour = next((colour for prefix, colour in UNIT_COLOURS.items() if name.startswith(prefix)), None)
        if colour is None and index % 3:
            continue
        cx, cy = int(x) / units * scale, height - int(y) / units * scale
        shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="0.7" fill="{colour or "#a0a0a0"}"/>')

    # SPARE GROUPS
    for group in plan["groups"]:
        colour = "#d00000" if group["domain"] == "clk" else "#8000c0"
        x, y = group["x"], group["y"]
        shapes.append(rect(x - 12, y - 12, x + 12, y + 12, f'fill="{colour}" stroke="black"'))

    with open(options.svg, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        svg.write("\n".join(shapes) + "\n</svg>\n")


if __name__ == "__main__":
    main()
