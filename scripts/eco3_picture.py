#!/usr/bin/env python3
# ============================================================================
# eco3_picture.py  New connections of ECO 3 in the south band
# ============================================================================
"""Draws a window of the ECO 3 DEF as an SVG picture: the outline of every
placed cell other than fill, and the wiring of every net of the change list
coloured by layer, with vias marked. The spare and tie cells that the change
list takes are filled and labelled with their function. The free tie of the
other value in each version bit's cluster, to which a later metal revision
would move that bit, is filled pale. Panels below enlarge each cluster that
the change list takes cells from and the reconnected registers."""

import argparse
import re
import sys
from pathlib import Path

from eco_cells_picture import components

# ImageMagick's own SVG renderer ignores stroke colour and width, so every
# wire, outline and frame is drawn as a filled rectangle. It draws a line in
# its fill colour, so the leader lines carry a fill as well as a stroke.
LAYERS = [("Metal1", "#1f77b4", 3.0), ("Metal2", "#d62728", 2.4), ("Metal3", "#2ca02c", 2.0)]
VIAS = [("Via1", "#000000"), ("Via2", "#9467bd")]
FILLS = {"spare": "#ff9f40", "tie": "#b39ddb", "free": "#ccebc5", "register": "#9ecae1"}
BACKGROUND = "#fafafa"
FONT = 'font-family="DejaVu Sans"'
CHARACTER = 7.6


def read_changes(path):
    """Spare cells with their functions, reconnected registers and changed nets."""
    spares, registers, nets = {}, set(), set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "spare" and len(fields) == 3:
            spares[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 6:
            if not fields[1].startswith("spare_"):
                registers.add(fields[1])
            nets.update(fields[4:6])
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    return spares, registers, nets


def read_wiring(text, wanted):
    """Wires, vias and patches of each wanted net, in database units."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise ValueError("DEF without NETS")
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        wires, vias, patches = [], [], []
        routing = match.group(2).partition("+ ROUTED")[2]
        for segment in re.split(r"\bNEW\b", routing):
            tokens = re.findall(r"[()]|[^\s()]+", segment.split("+")[0])
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            keyword = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if keyword == "RECT":
                        dx1, dy1, dx2, dy2 = (int(value) for value in values)
                        patches.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    elif keyword == "VIRTUAL":
                        last = None
                    else:
                        point = (last[0] if values[0] == "*" else int(values[0]),
                                 last[1] if values[1] == "*" else int(values[1]))
                        if last is not None:
                            if last[0] != point[0] and last[1] != point[1]:
                                raise ValueError(f"{name}: diagonal wire on {layer}")
                            wires.append((layer, last, point))
                        last = point
                    keyword = None
                elif token in ("RECT", "VIRTUAL"):
                    keyword = token
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                else:
                    vias.append((token, last))
                    index += 1
        nets[name] = {"wires": wires, "vias": vias, "patches": patches}
    missing = sorted(wanted - set(nets))
    if missing:
        raise ValueError(f"nets of the change list not in the DEF: {missing}")
    return nets


def tie_loads(text, ties):
    """Number of loads on each tie cell's output net."""
    loads = {}
    for match in re.finditer(r"^\s*-\s+\S+\s+((?:\(\s+\S+\s+\S+\s+\)\s*)+)", text, re.M):
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", match.group(1))
        for instance, pin in pins:
            instance = instance.replace("\\", "")
            if pin in ("L_LO", "L_HI") and instance in ties:
                loads[instance] = len(pins) - 1
    return loads


def free_other_ties(ties, loads, spares):
    """The free tie of the other value in each version bit's cluster."""
    others = {}
    for instance, function in spares.items():
        kind = re.search(r"_(tielo|tiehi)_\d+$", instance)
        if not kind:
            continue
        cluster = instance[:kind.start()]
        other = "tiehi" if kind.group(1) == "tielo" else "tielo"
        free = sorted(name for name in ties if name.startswith(f"{cluster}_{other}_") and loads.get(name) == 0)
        if len(free) != 1:
            raise ValueError(f"{instance}: {len(free)} free {other} cells in its cluster")
        others[free[0]] = function
    return others


def rect(left, top, width, height, fill):
    return f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" fill="{fill}"/>'


def frame(left, top, width, height, colour, thickness, inside):
    """A rectangle with a border, as two filled rectangles."""
    shapes = [rect(left, top, width, height, colour)]
    if width > 2 * thickness and height > 2 * thickness:
        shapes.append(rect(left + thickness, top + thickness, width - 2 * thickness, height - 2 * thickness, inside))
    return shapes


def text(left, baseline, content, size=13, anchor="start", weight="normal"):
    return (f'<text x="{left:.1f}" y="{baseline:.1f}" font-size="{size}" text-anchor="{anchor}" '
            f'font-weight="{weight}" {FONT}>{content}</text>')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--changes", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append", help="LEF of the cells and macros")
    parser.add_argument("--window", nargs=4, type=float, default=[1000, 0, 1800, 130],
                        metavar=("X_LOW", "Y_LOW", "X_HIGH", "Y_HIGH"), help="microns")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # ---------------------------------------------------------------- inputs
    sizes = {}
    for lef in args.lef:
        for macro, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
            sizes[macro] = (float(size_x), float(size_y))
    spares, registers, changed = read_changes(args.changes)
    units, _, placed = components(args.def_path)
    cells = {name.replace("\\", ""): cell for name, cell in placed.items()}
    for name in list(spares) + sorted(registers):
        if name not in cells:
            print(f"eco3 picture: {name} of the change list is not placed in {args.def_path}")
            return 1
    text_of_def = args.def_path.read_text()
    wiring = read_wiring(text_of_def, changed)
    ties = {name for name in cells if re.search(r"^spare_.*_tie(lo|hi)_\d+$", name)}
    others = free_other_ties(ties, tie_loads(text_of_def, ties), spares)

    window = args.window
    outside = sum(1 for net in wiring.values() for _, start, end in net["wires"]
                  if min(start[0], end[0]) < window[0] * units or max(start[0], end[0]) > window[2] * units
                  or min(start[1], end[1]) < window[1] * units or max(start[1], end[1]) > window[3] * units)
    if outside:
        print(f"eco3 picture: {outside} wires of the change list reach outside the window and are cut")

    lengths = {layer: 0.0 for layer, _, _ in LAYERS}
    via_counts = {prefix: 0 for prefix, _ in VIAS}
    for net in wiring.values():
        for layer, start, end in net["wires"]:
            if layer not in lengths:
                print(f"eco3 picture: wiring on {layer}, which the picture does not draw")
                return 1
            lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        for via, _ in net["vias"]:
            prefix = next((prefix for prefix, _ in VIAS if via.startswith(prefix)), None)
            if prefix is None:
                print(f"eco3 picture: via {via}, which the picture does not draw")
                return 1
            via_counts[prefix] += 1

    def outline(name):
        master, left, bottom = cells[name]
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        return left / units, bottom / units, left / units + width, bottom / units + height

    def fill_of(name, master):
        if name in spares:
            return FILLS["tie" if name in ties else "spare"]
        if name in registers:
            return FILLS["register"]
        if name in others:
            return FILLS["free"]
        if master.startswith("RM_IHPSG13_"):
            return "#c8d8a8"
        return BACKGROUND

    # ---------------------------------------------------------------- panels
    def panel(window, scale, left_px, top_px, clip_id):
        x_low, y_low, x_high, y_high = window
        width = (x_high - x_low) * scale
        height = (y_high - y_low) * scale

        def x(value):
            return left_px + (value - x_low) * scale

        def y(value):
            return top_px + height - (value - y_low) * scale

        shapes = [f'<clipPath id="{clip_id}"><rect x="{left_px}" y="{top_px}" width="{width:.1f}" height="{height:.1f}"/></clipPath>']
        shapes += frame(left_px - 1, top_px - 1, width + 2, height + 2, "black", 1, BACKGROUND)
        shapes.append(f'<g clip-path="url(#{clip_id})">')
        for name, (master, _, _) in cells.items():
            if master.startswith("sg13g2_fill"):
                continue
            cell_left, cell_bottom, cell_right, cell_top = outline(name)
            if cell_right < x_low or cell_left > x_high or cell_top < y_low or cell_bottom > y_high:
                continue
            fill = fill_of(name, master)
            border = "#bcbcbc" if fill == BACKGROUND else "#202020"
            shapes += frame(x(cell_left), y(cell_top), (cell_right - cell_left) * scale,
                            (cell_top - cell_bottom) * scale, border, 0.6 if fill == BACKGROUND else 1.0, fill)
        for layer, colour, thickness in LAYERS:
            half = thickness / 2
            for net in wiring.values():
                for wire_layer, start, end in net["wires"]:
                    if wire_layer != layer:
                        continue
                    left, right = sorted((x(start[0] / units), x(end[0] / units)))
                    top, bottom = sorted((y(start[1] / units), y(end[1] / units)))
                    shapes.append(rect(left - half, top - half, right - left + thickness, bottom - top + thickness, colour))
                for patch_layer, left, bottom, right, top in net["patches"]:
                    if patch_layer == layer:
                        shapes.append(rect(x(left / units), y(top / units), (right - left) / units * scale,
                                           (top - bottom) / units * scale, colour))
        via_size = max(4.0, 0.5 * scale)
        for net in wiring.values():
            for via, point in net["vias"]:
                colour = next(colour for prefix, colour in VIAS if via.startswith(prefix))
                shapes.append(rect(x(point[0] / units) - via_size / 2, y(point[1] / units) - via_size / 2,
                                   via_size, via_size, colour))
        shapes.append("</g>")

        # axes in microns
        step = 100 if x_high - x_low > 300 else 10
        tick = step * -(-x_low // step)
        while tick <= x_high:
            shapes.append(rect(x(tick) - 0.5, top_px + height, 1, 6, "black"))
            shapes.append(text(x(tick), top_px + height + 20, f"{tick:.0f}", 12, "middle"))
            tick += step
        step = 20 if y_high - y_low > 60 else 10
        tick = step * -(-y_low // step)
        while tick <= y_high:
            shapes.append(rect(left_px - 7, y(tick) - 0.5, 6, 1, "black"))
            shapes.append(text(left_px - 10, y(tick) + 4, f"{tick:.0f}", 12, "end"))
            tick += step
        return shapes, x, y, width, height

    def place_labels(groups, rows_top, below, right_limit):
        """Rows of labels beside a panel, with leader lines to their cells.
        Within a group each row is stepped so that no leader crosses a
        label of its group, and a group moves to the first free rows."""
        shapes = []
        occupied = []
        for members in groups:
            step = 24 if len(members) > 1 else 0
            extents = [step * (len(members) - 1) + len(content) * CHARACTER + 6 for content, _, _ in members]
            anchor = min(min(target_x for _, target_x, _ in members) - 20, right_limit - max(extents))
            first = 0
            while any(row - first in range(len(members)) and start < anchor + max(extents) and anchor < stop
                      for row, start, stop in occupied):
                first += 1
            for offset, (content, target_x, target_y) in enumerate(members):
                row = first + offset
                occupied.append((row, anchor, anchor + max(extents)))
                if below:
                    label_x = anchor + step * (len(members) - 1 - offset)
                    label_y = rows_top + 16 * row + 12
                    leader_y = label_y - 11
                else:
                    label_x = anchor + step * offset
                    label_y = rows_top + 16 * row + 12
                    leader_y = label_y + 3
                shapes.append(f'<line x1="{label_x:.1f}" y1="{leader_y:.1f}" x2="{target_x:.1f}" y2="{target_y:.1f}" '
                              f'stroke="#505050" fill="#505050"/>')
                shapes.append(f'<circle cx="{target_x:.1f}" cy="{target_y:.1f}" r="2.5" fill="#505050"/>')
                shapes.append(text(label_x + 3, label_y, content, 12))
        return shapes, 1 + max((row for row, _, _ in occupied), default=-1)

    def frame_lines(x, y, window, colour, thickness):
        left, bottom, right, top = window
        return [rect(x(left), y(top), x(right) - x(left), thickness, colour),
                rect(x(left), y(bottom) - thickness, x(right) - x(left), thickness, colour),
                rect(x(left), y(top), thickness, y(bottom) - y(top), colour),
                rect(x(right) - thickness, y(top), thickness, y(bottom) - y(top), colour)]

    # ---------------------------------------------------------------- details
    # One enlarged window for each cluster that the change list takes cells
    # from, and one for the registers, all of one height
    margin = 4.0
    clusters = {}
    for name in list(spares) + list(others):
        clusters.setdefault(re.match(r"(spare_c\d+_r\d+)_", name).group(1), []).append(name)
    details = []
    for cluster, members in clusters.items():
        boxes = [outline(name) for name in members]
        details.append((cluster, members, [min(box[0] for box in boxes), min(box[1] for box in boxes),
                                           max(box[2] for box in boxes), max(box[3] for box in boxes)]))
    boxes = [outline(name) for name in registers]
    details.append(("u_tap.dr_shift[31:28]", sorted(registers), [min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                                  max(box[2] for box in boxes), max(box[3] for box in boxes)]))
    detail_height = max(box[3] - box[1] for _, _, box in details) + 2 * margin + 10
    windows = []
    for title, members, box in sorted(details, key=lambda detail: detail[2][0]):
        width = max(32.0, box[2] - box[0] + 2 * margin)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        windows.append((title, members, [centre_x - width / 2, centre_y - detail_height / 2,
                                         centre_x + width / 2, centre_y + detail_height / 2]))

    # ---------------------------------------------------------------- overview
    main_scale = 2.5
    detail_scale = 10
    left_px = 60
    gap_px = 30
    total_width = int(max(left_px + (window[2] - window[0]) * main_scale + 40,
                          left_px + sum((box[2] - box[0]) * detail_scale + gap_px for _, _, box in windows)))
    # The label rows above the overview set its top, so it is laid out twice
    main_top = 0
    for _ in range(2):
        shapes, x, y, main_width, main_height = panel(window, main_scale, left_px, main_top, "main")
        groups = [[(title, (x(box[0]) + x(box[2])) / 2, y(box[3]))] for title, _, box in windows]
        labels, rows = place_labels(groups, 34, False, total_width - 10)
        if main_top == 44 + 16 * rows:
            break
        main_top = 44 + 16 * rows
    shapes += labels
    for _, _, box in windows:
        shapes += frame_lines(x, y, box, "#303030", 1.5)
    shapes.insert(0, text(left_px, 22, f"sdu release 1.3 (ECO 3): nets of the change list, x {window[0]:.0f} to "
                                       f"{window[2]:.0f} um, y {window[1]:.0f} to {window[3]:.0f} um, "
                                       f"with the framed windows enlarged below", 16, weight="bold"))

    # ---------------------------------------------------------------- detail panels
    detail_top_px = main_top + main_height + 70
    panel_left = left_px
    lowest = detail_top_px
    for index, (title, members, box) in enumerate(windows):
        panel_shapes, detail_x, detail_y, width, height = panel(box, detail_scale, panel_left, detail_top_px, f"detail{index}")
        shapes += panel_shapes
        shapes.append(text(panel_left, detail_top_px - 10, title, 14, weight="bold"))
        if title.startswith("u_tap"):
            for name in members:
                cell_left, cell_bottom, cell_right, cell_top = outline(name)
                bit = re.search(r"\[(\d+)\]", name)
                shapes.append(text(detail_x((cell_left + cell_right) / 2), detail_y((cell_bottom + cell_top) / 2) + 5,
                                   f"dr_shift[{bit.group(1)}]", 13, "middle", "bold"))
        else:
            group = []
            for name in sorted(members, key=lambda name: -outline(name)[0]):
                cell_left, cell_bottom, cell_right, cell_top = outline(name)
                suffix = name[len(title) + 1:]
                content = f"{suffix} (free)" if name in others else f"{suffix} ({spares[name]})"
                group.append((content, detail_x((cell_left + cell_right) / 2), detail_y((cell_bottom + cell_top) / 2)))
            labels, rows = place_labels([group], detail_top_px + height + 24, True,
                                        panel_left + width + gap_px - 4)
            shapes += labels
            lowest = max(lowest, detail_top_px + height + 24 + 16 * rows)
        lowest = max(lowest, detail_top_px + height + 24)
        panel_left += width + gap_px

    # ---------------------------------------------------------------- legend
    entries = [(rect(0, -8, 26, thickness, colour), f"{layer}, {lengths[layer]:.1f} um") for layer, colour, thickness in LAYERS]
    entries += [(rect(9, -10, 8, 8, colour), f"{prefix}, {via_counts[prefix]}") for prefix, colour in VIAS]
    entries.append(("", f"{len(wiring)} nets of the change list drawn, no other net"))
    swatches = [("spare", "spare cell that the change list takes"),
                ("tie", "tie cell that gives a version bit its value"),
                ("free", "free tie of the other value in the same cluster"),
                ("register", "register of the TAP reconnected (u_tap.dr_shift[31:28])")]
    for key, content in swatches:
        entries.append(("".join(frame(0, -12, 26, 13, "#202020", 1, FILLS[key])), content))
    entries.append(("".join(frame(0, -12, 26, 13, "#bcbcbc", 0.6, BACKGROUND)), "other placed cell (fill cells not drawn)"))
    legend_top = lowest + 30
    per_column = (len(entries) + 1) // 2
    for index, (symbol, content) in enumerate(entries):
        legend_x = left_px + 560 * (index // per_column)
        row_y = legend_top + 22 * (index % per_column)
        shapes.append(f'<g transform="translate({legend_x:.1f},{row_y:.1f})">{symbol}</g>')
        shapes.append(text(legend_x + 36, row_y, content, 14))

    total_height = int(legend_top + 22 * per_column)
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_width}" height="{total_height}">'
           f'{rect(0, 0, total_width, total_height, "white")}' + "".join(shapes) + "</svg>\n")
    args.output.write_text(svg)
    print(f"eco3 picture: {len(wiring)} nets, " + ", ".join(f"{layer} {length:.1f} um" for layer, length in lengths.items())
          + ", " + ", ".join(f"{prefix} {count}" for prefix, count in via_counts.items())
          + f", {len(spares)} spare and tie cells taken, {len(others)} free ties of the other value, {len(registers)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
