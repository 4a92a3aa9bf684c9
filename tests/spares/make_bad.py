#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Faulty copies of a spare-cell layout
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from spare_map import LayoutError, read_def, spare_cells  # noqa: E402

MOVE_UM = 400.0


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=2)
    if count != 1:
        raise LayoutError(f"{what}: found {count} places to edit, expected one")
    return result


def write(path, text):
    with open(path, "w") as output:
        output.write(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Derive faulty DEFs from a good spare-cell layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="good final DEF")
    parser.add_argument("--output", required=True, help="folder of the faulty DEFs")
    options = parser.parse_args()

    try:
        layout = read_def(options.def_path, sections=("COMPONENTS", "NETS"))
        cells = spare_cells(layout)
        if not cells:
            raise LayoutError(f"{options.def_path} has no spare cell")
        with open(options.def_path) as source:
            text = source.read()
        os.makedirs(options.output, exist_ok=True)
        dbu = layout["dbu"]
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if die is None:
            raise LayoutError(f"{options.def_path} has no DIEAREA")
        die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

        # Moved: the AOI21 of the cluster nearest the middle of the die goes
        # 400 um along its row, away from the nearer die edge
        middle = ((die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2)
        candidates = [name for name, cell in cells.items() if cell["kind"] == "aoi21"]
        if not candidates:
            raise LayoutError("no spare AOI21 to move")
        moved = min(candidates, key=lambda name: abs(layout["components"][name][1][0] - middle[0])
                    + abs(layout["components"][name][1][1] - middle[1]))
        x = layout["components"][moved][1][0]
        step = round(MOVE_UM * dbu) * (1 if x < middle[0] else -1)
        pattern = rf"(\n\s*- {re.escape(moved)} \S+ [^;]*?\+ PLACED \( )(-?\d+)"
        faulty = replace_once(text, pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + step}",
                              f"move {moved}")
        write(os.path.join(options.output, "moved.def"), faulty)
        print(f"  {moved} moved by {step / dbu:+.0f} um")

        # Open: one input of a spare NAND2 taken off its tie net
        opened = sorted(name for name, cell in cells.items() if cell["kind"] == "nand2")[0]
        pattern = rf"\(\s*{re.escape(opened)}\s+B\s*\)"
        faulty = replace_once(text, pattern, "", f"open {opened}/B")
        write(os.path.join(options.output, "open.def"), faulty)
        print(f"  {opened}/B left open")

        # Tie loads: one input moves from a lightly loaded tie-low of a
        # cluster to a fully loaded one of the same cluster
        loads = {}
        for name, cell in cells.items():
            if cell["kind"] == "tielo":
                net = layout["pin_net"].get((name, "L_LO"))
                members = layout["nets"].get(net, [])
                loads[name] = (net, [member for member in members if member != (name, "L_LO")])
        chosen = None
        for name in sorted(loads):
            net, members = loads[name]
            if len(members) != max(len(entry[1]) for entry in loads.values()):
                continue
            tag = cells[name]["cluster"]
            for other in sorted(loads):
                if other != name and cells[other]["cluster"] == tag and loads[other][1]:
                    chosen = (name, net, other, loads[other][0], loads[other][1][-1])
                    break
            if chosen:
                break
        if chosen is None:
            raise LayoutError("no tie-low pair to load")
        full, full_net, light, light_net, (inst, pin) = chosen
        faulty = replace_once(text, rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)", "", f"free {inst}/{pin}")
        faulty = replace_once(faulty, rf"(\n\s*- {re.escape(full_net)} \(\s*{re.escape(full)}\s+L_LO\s*\))",
                              lambda match: f"{match.group(1)} ( {inst} {pin} )", f"load {full_net}")
        write(os.path.join(options.output, "tie_loads.def"), faulty)
        print(f"  {inst}/{pin} moved from {light_net} to {full_net}, which then has "
              f"{len(loads[full][1]) + 1} loads")
    except (OSError, LayoutError) as error:
        print(f"make_bad: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
