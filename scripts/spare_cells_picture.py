#!/usr/bin/env python3
# ============================================================================
# spare_cells_picture.py  Map of the spare-cell clusters
# ============================================================================
"""Draws the die, the macros and the spare and tie cells that the ECO's DEF
adds to its start DEF, with each spare flip-flop joined by a line to the
clock-tree leaf that clocks it, as an SVG picture."""

import argparse
import re
import sys
from pathlib import Path

from eco_cells_picture import components

GROUPS = [("_sdff_", "#d62728", "spare flip-flop"), ("_tie", "#7f7f7f", "tie cell"),
          ("", "#1f77b4", "spare gate")]


def leaf_drivers(path, flops):
    """Location of the driver of each spare flip-flop's clock net."""
    text = path.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path}: no NETS")
    drivers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", match.group(2))
        clocked = [inst for inst, pin in pins if pin == "CLK" and inst in flops]
        driver = [inst for inst, pin in pins if pin in ("X", "Y")]
        for flop in clocked:
            drivers[flop] = driver[0] if driver else None
    return drivers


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
    strays = sorted(name for name in added if not name.startswith("spare_"))
    if not added or strays:
        print(f"spare cells picture: {len(added)} added cells, {len(strays)} not spare ({strays[:3]})")
        return 1
    flops = {name for name in added if "_sdff_" in name}
    drivers = leaf_drivers(args.eco, flops)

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
            macro_width, macro_height = (value * units for value in sizes[master])
            shapes.append(f'<rect x="{x(left):.1f}" y="{y(bottom + macro_height):.1f}" '
                          f'width="{macro_width * scale:.1f}" height="{macro_height * scale:.1f}" '
                          f'fill="#c8d8a8" stroke="#6a7a4a"/>')
    for flop in sorted(flops):
        driver = drivers.get(flop)
        if driver is None or driver not in after:
            print(f"spare cells picture: no clock driver found for {flop}")
            return 1
        _, fx, fy = after[flop]
        _, dx, dy = after[driver]
        shapes.append(f'<line x1="{x(fx):.1f}" y1="{y(fy):.1f}" x2="{x(dx):.1f}" y2="{y(dy):.1f}" '
                      f'stroke="#ff9896" stroke-width="1.2"/>')
    counts = {label: 0 for _, _, label in GROUPS}
    for name, (master, left, bottom) in sorted(added.items()):
        for key, colour, label in GROUPS:
            if key in name:
                counts[label] += 1
                shapes.append(f'<circle cx="{x(left):.1f}" cy="{y(bottom):.1f}" r="2.2" fill="{colour}"/>')
                break
    legend = []
    for index, (_, colour, label) in enumerate(GROUPS):
        legend.append(f'<circle cx="20" cy="{height + 25 + 22 * index}" r="6" fill="{colour}"/>'
                      f'<text x="34" y="{height + 31 + 22 * index}" font-size="18" font-family="DejaVu Sans">'
                      f'{label}: {counts[label]}</text>')
    legend.append(f'<line x1="14" y1="{height + 91}" x2="26" y2="{height + 91}" stroke="#ff9896" stroke-width="3"/>'
                  f'<text x="34" y="{height + 97}" font-size="18" font-family="DejaVu Sans">'
                  f'clock branch to the leaf driver: {len(flops)}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 120}">'
           f'<rect width="100%" height="100%" fill="white"/>' + "".join(shapes + legend) + "</svg>\n")
    args.output.write_text(svg)
    print("spare cells picture: " + ", ".join(f"{count} {label}" for label, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
