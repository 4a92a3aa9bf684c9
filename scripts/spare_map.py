#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Spare and tie cells of a layout, listed
# ============================================================================

import argparse
import os
import re
import sys

# ---------------------------------------------------------------- cluster mix
# Kinds in the order of a cluster, each with its master and count
SPARE_MIX = [
    ("inv",   "sg13g2_inv_2",     2),
    ("nand2", "sg13g2_nand2_1",   2),
    ("nor2",  "sg13g2_nor2_1",    2),
    ("aoi21", "sg13g2_a21oi_1",   1),
    ("oai21", "sg13g2_o21ai_1",   1),
    ("mux2",  "sg13g2_mux2_1",    1),
    ("xor2",  "sg13g2_xor2_1",    1),
    ("buf4",  "sg13g2_buf_4",     1),
    ("sdff",  "sg13g2_sdfrbpq_1", 2),
]
TIE_MASTERS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
KIND_ORDER = [kind for kind, _, _ in SPARE_MIX] + list(TIE_MASTERS)
FLOP_KIND = "sdff"
FLOP_TIED_PINS = ("D", "SCD", "SCE", "RESET_B")

SPARE_NAME = re.compile(r"^spare_(c\d+_r\d+)_([a-z0-9]+)_(\d+)$")
SWAPPED = ("E", "W", "FE", "FW")


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    """Masters with class, size and pins (direction and use)."""
    masters = {}
    for path in paths:
        master = None
        master_name = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master_name = words[1]
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[master_name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master_name:
                        master = None
                elif words[0] == "CLASS" and pin is None and not master["class"]:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
    if not masters:
        raise LayoutError("the LEF files hold no MACRO")
    return masters


# ---------------------------------------------------------------- DEF
def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Rows, components, ports and net connections of a DEF. The wiring of
    the nets is skipped, only the connections ahead of the first '+' are
    read."""
    layout = {"design": None, "dbu": None, "rows": [], "components": {}, "ports": {},
              "nets": {}, "path": path}
    declared = {}
    found = set()
    section = None
    statement = []
    in_wiring = False
    members = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    try:
        text = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    with text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    layout["dbu"] = float(words[3])
                elif words[0] == "ROW" and len(words) > 10:
                    layout["rows"].append({"name": words[1], "site": words[2], "x": int(words[3]),
                                           "y": int(words[4]), "orient": words[5], "count": int(words[7]),
                                           "step": int(words[11]) if len(words) > 11 else 0})
                elif words[0] in sections:
                    section = words[0]
                    declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    statement = []
                    in_wiring = False
                continue

            stripped = line.strip()
            if stripped == f"END {section}":
                found.add(section)
                section = None
                continue

            if section == "NETS":
                if in_wiring:
                    if ";" in line:
                        in_wiring = False
                    continue
                head = line
                if "+" in line:
                    head = line.split("+", 1)[0]
                    in_wiring = ";" not in line
                elif ";" in line:
                    head = line.split(";", 1)[0]
                statement.append(head)
                if "+" in line or ";" in line:
                    words = "".join(statement).split(None, 2)
                    if len(words) >= 2 and words[0] == "-":
                        layout["nets"][words[1]] = members.findall(words[2] if len(words) > 2 else "")
                    statement = []
                continue

            statement.append(line)
            if ";" not in line:
                continue
            body = "".join(statement)
            statement = []
            words = body.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if section == "COMPONENTS":
                if len(words) < 3:
                    raise LayoutError(f"{path}: cannot read component '{body.strip()}'")
                place = placement.search(body)
                location = None
                if place:
                    location = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
                layout["components"][words[1]] = (words[2], location)
            elif section == "PINS":
                net = re.search(r"\+\s*NET\s+(\S+)", body)
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
                use = re.search(r"\+\s*USE\s+(\w+)", body)
                layout["ports"][words[1]] = {
                    "net": net.group(1) if net else words[1],
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "special": re.search(r"\+\s*SPECIAL\b", body) is not None,
                }

    if layout["design"] is None or layout["dbu"] is None:
        raise LayoutError(f"{path}: no DESIGN or UNITS statement")
    read = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["ports"]), "NETS": len(layout["nets"])}
    for needed in sections:
        if needed not in found:
            raise LayoutError(f"{path}: no complete {needed} section")
        if declared.get(needed) is not None and declared[needed] != read[needed]:
            raise LayoutError(f"{path}: {needed} declares {declared[needed]} entries, {read[needed]} were read")
    if not layout["components"]:
        raise LayoutError(f"{path}: no components")
    if "NETS" in sections and not layout["nets"]:
        raise LayoutError(f"{path}: no nets")

    pin_net = {}
    for net, connections in layout["nets"].items():
        for member in connections:
            pin_net[member] = net
    layout["pin_net"] = pin_net
    return layout


# ---------------------------------------------------------------- change list
def plain(name):
    """A DEF name without its escapes, as a change list writes it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_changes(path):
    """Spare cells taken, with their function, and the pins reconnected,
    each with master and net before and after."""
    changes = {"path": path, "spares": {}, "pins": []}
    listed = set()
    try:
        text = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read the change list {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "spare" and len(words) == 3:
                if words[1] in changes["spares"]:
                    raise LayoutError(f"{path}:{number}: spare {words[1]} is taken twice")
                changes["spares"][words[1]] = words[2]
            elif words[0] == "pin" and len(words) == 6:
                if (words[1], words[2]) in listed:
                    raise LayoutError(f"{path}:{number}: pin {words[1]}/{words[2]} is listed twice")
                listed.add((words[1], words[2]))
                changes["pins"].append({"inst": words[1], "pin": words[2], "master": words[3],
                                        "before": words[4], "after": words[5], "line": number})
            else:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not changes["spares"] or not changes["pins"]:
        raise LayoutError(f"{path}: no spare or no pin line")
    return changes


# ---------------------------------------------------------------- geometry
def cell_box(layout, masters, name):
    """Placed box of a component in um, or None when unplaced."""
    master, location = layout["components"][name]
    if location is None or master not in masters:
        return None
    width, height = masters[master]["size"]
    x, y, orient, _ = location
    if orient in SWAPPED:
        width, height = height, width
    dbu = layout["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


# ---------------------------------------------------------------- spares
def spare_cells(layout):
    """Spare and tie cells by name: cluster, kind and index."""
    cells = {}
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            cells[name] = {"cluster": match.group(1), "kind": match.group(2), "index": int(match.group(3))}
        else:
            cells[name] = {"cluster": None, "kind": None, "index": 0}
    return cells


def is_tie(cell):
    return cell["kind"] in TIE_MASTERS


def net_driver(layout, masters, net):
    """Output pin on a net: (instance, pin), ('PIN', port) for an input
    port, or None."""
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["ports"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters.get(layout["components"].get(inst, ("", None))[0])
        if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def net_loads(layout, net, driver):
    return [member for member in layout["nets"].get(net, []) if member != driver]


def own_tie_low(layout, cells, inst, pin):
    """True when a pin sits on a net driven by a tie-low of the cell's own
    cluster."""
    net = layout["pin_net"].get((inst, pin))
    if net is None:
        return False
    for member in layout["nets"][net]:
        tie = cells.get(member[0])
        if tie and tie["kind"] == "tielo" and tie["cluster"] == cells[inst]["cluster"] and member[1] == "L_LO":
            return True
    return False


def unused_flops(layout, cells):
    """Spare flip-flops whose data, scan and reset pins are all held by
    tie-lows of their own cluster."""
    count = 0
    for name, cell in cells.items():
        if cell["kind"] == FLOP_KIND and all(own_tie_low(layout, cells, name, pin) for pin in FLOP_TIED_PINS):
            count += 1
    return count


def signal_pins(master):
    return sorted(pin for pin, view in master["pins"].items() if view["use"] not in ("POWER", "GROUND"))


def output_pins(master):
    return [pin for pin in signal_pins(master) if master["pins"][pin]["direction"] == "OUTPUT"]


def sort_key(item):
    name, cell = item
    kind = KIND_ORDER.index(cell["kind"]) if cell["kind"] in KIND_ORDER else len(KIND_ORDER)
    cluster = cell["cluster"] or ""
    tag = re.match(r"c(\d+)_r(\d+)", cluster)
    order = (int(tag.group(2)), int(tag.group(1))) if tag else (1 << 30, 0)
    return (order, kind, cell["kind"] or "", cell["index"], name)


# ---------------------------------------------------------------- map
def build_map(layout, masters, changes=None):
    cells = spare_cells(layout)
    if not cells:
        raise LayoutError(f"{layout['path']}: no spare cell (no component named spare_*)")
    unnamed = [name for name, cell in cells.items() if cell["cluster"] is None]
    if unnamed:
        raise LayoutError(f"{unnamed[0]} does not follow spare_cXX_rY_<kind>_<n>")
    taken = changes["spares"] if changes else {}
    for name in taken:
        if name not in cells:
            raise LayoutError(f"{changes['path']} takes {name}, which is no spare cell of {layout['path']}")

    dbu = layout["dbu"]
    rows = []
    for name, cell in sorted(cells.items(), key=sort_key):
        master_name, location = layout["components"][name]
        master = masters.get(master_name)
        if master is None:
            raise LayoutError(f"no LEF view of {master_name} ({name})")
        if location is None:
            raise LayoutError(f"{name} is not placed")
        connections = []
        loads = 0
        for pin in signal_pins(master):
            net = layout["pin_net"].get((name, pin), "-")
            connections.append(f"{pin}={net}")
            if master["pins"][pin]["direction"] == "OUTPUT" and net != "-":
                loads += len(net_loads(layout, net, (name, pin)))
        row = [cell["cluster"], name, cell["kind"], master_name,
               f"{location[0] / dbu:.2f}", f"{location[1] / dbu:.2f}", location[2], str(loads)]
        if changes:
            row.append(taken.get(name, "-"))
        rows.append(row + [" ".join(connections)])

    clusters = {cell["cluster"] for cell in cells.values()}
    ties = sum(1 for cell in cells.values() if is_tie(cell))
    header = [
        f"# spare-cell map of {layout['design']}",
        f"# design: {layout['design']}",
        f"# source: {layout['path']}",
        f"# clusters: {len(clusters)}",
        f"# spare cells: {len(cells) - ties}",
        f"# tie cells: {ties}",
        f"# unused spare flip-flops: {unused_flops(layout, cells)}",
        "# x_um, y_um: lower-left corner; loads: pins on the output nets other than the driver",
    ]
    titles = ["cluster", "instance", "kind", "master", "x_um", "y_um", "orient", "loads", "connections"]
    if changes:
        used_ties = sum(1 for name in taken if is_tie(cells[name]))
        used_gates = len(taken) - used_ties
        header[3:3] = [f"# changes: {changes['path']}"]
        header[6:6] = [f"# used spare cells: {used_gates}",
                       f"# unused spare cells: {len(cells) - ties - used_gates}"]
        header[9:9] = [f"# used tie cells: {used_ties}",
                       f"# unused tie cells: {ties - used_ties}"]
        header.append("# function: what the change list took the cell for, - where it is unused")
        titles[8:8] = ["function"]
    widths = [max(len(titles[column]), *(len(row[column]) for row in rows)) for column in range(len(titles) - 1)]
    numeric = {4, 5, 7}

    def line(values, lead):
        fields = []
        for column, value in enumerate(values[:-1]):
            fields.append(value.rjust(widths[column]) if column in numeric else value.ljust(widths[column]))
        return lead + "  ".join(fields + [values[-1]])

    text = header + [line(titles, "# ")] + [line(row, "  ") for row in rows]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the spare and tie cells of a final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--changes", help="change list that took spare cells")
    parser.add_argument("--output", default="-", help="map file, - for standard output")
    options = parser.parse_args()

    try:
        changes = read_changes(options.changes) if options.changes else None
        masters = read_lef(options.lef)
        layout = read_def(options.def_path)
        text = build_map(layout, masters, changes)
    except LayoutError as error:
        print(f"spare map: {error}", file=sys.stderr)
        return 1

    if options.output == "-":
        sys.stdout.write(text)
        return 0
    if os.path.exists(options.output) and not os.path.isfile(options.output):
        with open(options.output, "w") as output:
            output.write(text)
        return 0
    # Written aside and renamed, so that a failed run leaves no partial map
    partial = options.output + ".partial"
    directory = os.path.dirname(options.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
