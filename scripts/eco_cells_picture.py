#!/usr/bin/env python3
# ============================================================================
# eco_cells_picture.py  Map of the cells that an ECO added
# ============================================================================
"""Draws the die, the macros and every cell of the ECO's DEF that the start
DEF lacks, as an SVG picture. Fill cells are left out."""

import argparse
import re
import sys
from pathlib import Path

COLOURS = [("_mux", "#d62728", "bypass multiplexer"), ("_xor", "#1f77b4", "exclusive-OR"),
           ("_select", "#9467bd", "select buffer"), ("", "#2ca02c", "repair buffer")]


def components(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--eco", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append", help="LEF of the macros")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for macro, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
            sizes[macro] = (float(size_x), float(size_y))
    _, _, before = components(args.start)
    units, die, after = components(args.eco)
    added = {name: cell for name, cell in after.items()
             if name not in before and not cell[0].startswith("sg13g2_fill")}
    if not added:
        print("eco cells picture: no added cells")
        return 1

    width = 2000
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def x(value):
        return (value - die[0]) * scale

    def y(value):
        return height - (value - die[1]) * scale

    shapes = [f'<rect x="0" y="0" width="{width}" height="{height}" fill="#f4f4f4" stroke="black"/>']
    for name, (master, left, bottom) in after.items():
        if master.startswith("RM_IHPSG13_") and "BITKIT" not in master:
            if master not in sizes:
                print(f"eco cells picture: no LEF size for {master}")
                return 1
            macro_width, macro_height = (value * units for value in sizes[master])
            shapes.append(f'<rect x="{x(left):.1f}" y="{y(bottom + macro_height):.1f}" '
                          f'width="{macro_width * scale:.1f}" height="{macro_height * scale:.1f}" '
                          f'fill="#c8d8a8" stroke="#6a7a4a"/>')
    counts = {label: 0 for _, _, label in COLOURS}
    for name, (master, left, bottom) in sorted(added.items()):
        for key, colour, label in COLOURS:
            if (key and key in name and name.startswith("eco1_")) or not key:
                counts[label] += 1
                shapes.append(f'<circle cx="{x(left):.1f}" cy="{y(bottom):.1f}" r="2.2" fill="{colour}"/>')
                break
    legend = []
    for index, (_, colour, label) in enumerate(COLOURS):
        legend.append(f'<circle cx="{20}" cy="{height + 25 + 22 * index}" r="6" fill="{colour}"/>'
                      f'<text x="34" y="{height + 31 + 22 * index}" font-size="18" font-family="DejaVu Sans">'
                      f'{label}: {counts[label]}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 120}">'
           f'<rect width="100%" height="100%" fill="white"/>' + "".join(shapes + legend) + "</svg>\n")
    args.output.write_text(svg)
    print("eco cells picture: " + ", ".join(f"{count} {label}" for label, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
