#!/usr/bin/env python3
# ============================================================================
# tap_currents.py  Current through each supply tap from an IR run
# ============================================================================
"""Sums, for each supply tap, the current that leaves its TopMetal1 strap
through the vias below it, from the grid currents of a sign-off IR run
(ir/NET.current.csv) and the tap boxes of its script (ir/NET.tcl)."""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"tap currents: FAIL {message}")
    sys.exit(1)


def tap_boxes(script):
    text = open(script).read()
    match = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not match:
        fail(f"no supply sources in {script}")
    boxes = []
    for layer, x0, y0, x1, y1 in re.findall(
            r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1)):
        boxes.append((layer, int(x0) / 1000.0, int(y0) / 1000.0, int(x1) / 1000.0, int(y1) / 1000.0))
    if not boxes:
        fail(f"no tap boxes read from {script}")
    return boxes


def inside(box, x, y):
    _, x0, y0, x1, y1 = box
    return x0 - 0.01 <= x <= x1 + 0.01 and y0 - 0.01 <= y <= y1 + 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="ir folder of a sign-off run")
    parser.add_argument("--net", action="append", default=[], help="supply net (VDD, VSS)")
    args = parser.parse_args()
    for net in args.net or ["VDD", "VSS"]:
        boxes = tap_boxes(f"{args.ir_dir}/{net}.tcl")
        totals = [0.0] * len(boxes)
        rows = 0
        with open(f"{args.ir_dir}/{net}.current.csv") as handle:
            for row in csv.DictReader(handle):
                rows += 1
                layers = (row["Node0 Layer"], row["Node1 Layer"])
                if layers[0] == layers[1] or "TopMetal1" not in layers:
                    continue
                top = 0 if layers[0] == "TopMetal1" else 1
                x = float(row[f"Node{top} X location"])
                y = float(row[f"Node{top} Y location"])
                for index, box in enumerate(boxes):
                    if inside(box, x, y):
                        totals[index] += abs(float(row["Current"]))
        if rows == 0:
            fail(f"{net}.current.csv holds no currents")
        for box, total in zip(boxes, totals):
            centre = (box[1] + box[3]) / 2.0
            print(f"{net} tap at x {centre:8.1f} um: {1000.0 * total:7.2f} mA")
        print(f"{net} all taps: {1000.0 * sum(totals):7.2f} mA")


if __name__ == "__main__":
    main()
