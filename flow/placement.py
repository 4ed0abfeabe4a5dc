#!/usr/bin/env python3
"""Placement map of a routed nextpnr-ecp5 netlist, one colour per unit, as SVG."""

import argparse
import json
import re
import sys

UNITS = [
    ("shell", "link shell", "#1f77b4"),
    ("lane_pair[0]", "branch 0 or even half", "#2ca02c"),
    ("lane_pair[1]", "branch 1 or odd half", "#d62728"),
    ("register_bus", "register bus", "#9467bd"),
    ("clocks", "clocking", "#ff7f0e"),
    ("capture", "capture and SDRAM", "#8c564b"),
    ("restore", "restore domain", "#e377c2"),
]
OTHER = ("other", "#7f7f7f")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("svg")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next(iter(m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        top = next(iter(design["modules"].values()))

    # Count the cells of every unit in every tile
    tiles = {}
    width = height = 0
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        counts = tiles.setdefault((x, y), [0] * (len(UNITS) + 1))
        counts[unit_of(name)] += 1
        placed += 1
    if placed == 0:
        print("placement: no placed cell in %s" % args.netlist, file=sys.stderr)
        return 1

    # Draw each tile in the colour of the unit with most cells there
    scale = 6
    colours = [colour for _, _, colour in UNITS] + [OTHER[1]]
    lines = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">'
             % (width * scale, height * scale + 56)]
    lines.append('<rect width="100%" height="100%" fill="#ffffff"/>')
    lines.append('<rect width="%d" height="%d" fill="#f0f0f0"/>' % (width * scale, height * scale))
    for (x, y), counts in sorted(tiles.items()):
        unit = max(range(len(counts)), key=lambda index: counts[index])
        lines.append('<rect x="%d" y="%d" width="%d" height="%d" fill="%s"/>'
                     % (x * scale, y * scale, scale, scale, colours[unit]))
    # Wrap the legend onto a second row when it reaches the right edge
    legend_x = 4
    legend_y = height * scale + 8
    for (_, label, colour) in UNITS:
        step = 14 + 7 * len(label) + 12
        if legend_x + step > width * scale:
            legend_x = 4
            legend_y += 16
        lines.append('<rect x="%d" y="%d" width="10" height="10" fill="%s"/>' % (legend_x, legend_y, colour))
        lines.append('<text x="%d" y="%d" font-family="sans-serif" font-size="11">%s</text>'
                     % (legend_x + 14, legend_y + 9, label))
        legend_x += step
    lines.append('<text x="4" y="%d" font-family="sans-serif" font-size="11">%s</text>'
                 % (legend_y + 26, args.title))
    lines.append("</svg>")

    with open(args.svg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("placement: %d cells in %d tiles" % (placed, len(tiles)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
