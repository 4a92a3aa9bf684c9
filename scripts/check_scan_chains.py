#!/usr/bin/env python3
# ============================================================================
# check_scan_chains.py  Scan chain order, balance and lockup latches
# ============================================================================

import argparse
import glob
import os
import re
import sys

COLUMN_NAMES = ["slice0", "slice1", "centre", "slice2", "slice3"]

# An unused spare flop of a cluster holds these pins on the cluster's own
# tie-low, and its Q drives nothing
SPARE_CLUSTER = re.compile(r"spare_c\d+_r\d+_")
SPARE_TIED = ("D", "SCD", "SCE", "RESET_B")


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL {text}")


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "size": (0.0, 0.0), "block": False}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ---------------------------------------------------------------- DEF
def def_sections(path):
    sections = {}
    name = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if name is None:
                if words and words[0] in ("COMPONENTS", "PINS", "NETS", "UNITS"):
                    if words[0] == "UNITS":
                        sections["UNITS"] = float(words[3])
                        continue
                    name = words[0]
                    body = []
                continue
            if words[:2] == ["END", name]:
                sections[name] = "".join(body)
                name = None
                continue
            body.append(line)
    return sections


def read_def(path):
    sections = def_sections(path)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ValueError(f"{path} has no {needed} section")
    dbu = sections.get("UNITS", 1000.0)

    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None
        components[words[1]] = (words[2], location)

    ports = {}
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        ports[words[1]] = direction.group(1) if direction else "INOUT"

    nets = {}
    pin_net = {}
    for statement in sections["NETS"].split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = statement.split("+", 1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[name] = members
        for member in members:
            pin_net[member] = name
    return components, ports, nets, pin_net


# ---------------------------------------------------------------- RTL
def synchronizer_instances(rtl_dir):
    names = set()
    pattern = re.compile(r"\b(?:sdu_sync|sdu_reset_sync)\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        with open(path) as source:
            text = re.sub(r"\bmodule\s+\w+", "module", source.read())
        names.update(pattern.findall(text))
    return names


def plain_name(name):
    return name.replace("\\", "")


def is_first_stage(name, sync_names):
    register = plain_name(name).split("$")[0]
    match = re.search(r"(?:^|\.)(\w+)\.stage1(\[\d+\])?$", register)
    return bool(match) and match.group(1) in sync_names


# ---------------------------------------------------------------- chain description
def read_description(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"in": words[2], "out": words[3], "length": int(words[5]),
                           "lockups": int(words[7]), "cells": []}
                chains[int(words[1])] = current
            elif words[0] == "end":
                current = None
            elif current is not None and words[0] in ("flop", "lockup") and len(words) == 4:
                current["cells"].append(tuple(words))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


# ---------------------------------------------------------------- spare-cell map
def read_spare_map(path):
    """Count of unused spare flip-flops from the map's header line."""
    counts = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("#") or "unused spare flip-flops" not in line:
                continue
            match = re.fullmatch(r"# unused spare flip-flops: (\d+)", line.rstrip("\n"))
            if match is None:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            counts.append(int(match.group(1)))
    if len(counts) != 1:
        raise ValueError(f"{path} has {len(counts)} lines '# unused spare flip-flops: N', not one")
    return counts[0]


# ---------------------------------------------------------------- design
class Design:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        self.components, self.ports, self.nets, self.pin_net = read_def(def_path)
        for name, (master, _) in self.components.items():
            if master not in self.masters:
                raise ValueError(f"no LEF view of {master} ({name})")
        self.roots = {}
        self.columns = self.find_columns()

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def master_name(self, inst):
        return self.components[inst][0]

    def pins(self, inst):
        return self.master(inst)["pins"]

    def is_flop(self, inst):
        pins = self.pins(inst)
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins

    def is_scan_flop(self, inst):
        return self.is_flop(inst) and "SCD" in self.pins(inst)

    def is_latch(self, inst):
        pins = self.pins(inst)
        return ("GATE" in pins or "GATE_N" in pins) and "D" in pins and "Q" in pins and "GCLK" not in pins

    def is_buffer(self, inst):
        return re.search(r"_(buf_\d+|dlygate\w+)$", self.master_name(inst)) is not None

    def is_inverter(self, inst):
        return re.search(r"_inv_\d+$", self.master_name(inst)) is not None

    def centre(self, inst):
        width, height = self.master(inst)["size"]
        x, y, orient = self.components[inst][1]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def find_columns(self):
        spans = []
        for inst, (master, location) in self.components.items():
            if self.masters[master]["block"] and location:
                width, height = self.masters[master]["size"]
                if location[2] in ("E", "W", "FE", "FW"):
                    width = height
                spans.append([location[0], location[0] + width])
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        if len(merged) != len(COLUMN_NAMES):
            raise ValueError(f"found {len(merged)} macro columns, expected {len(COLUMN_NAMES)}")
        return [(merged[i - 1][1] + merged[i][0]) / 2 for i in range(1, len(merged))]

    def column(self, inst):
        x = self.centre(inst)[0]
        return COLUMN_NAMES[sum(1 for edge in self.columns if x >= edge)]

    def distance_outside(self, inst, column):
        """How far a cell's centre lies outside a column, in um."""
        index = COLUMN_NAMES.index(column)
        low = self.columns[index - 1] if index > 0 else float("-inf")
        high = self.columns[index] if index < len(self.columns) else float("inf")
        x = self.centre(inst)[0]
        return max(low - x, x - high, 0.0)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.pins(inst).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, inst, pin):
        """Port at the root of a clock pin, with ~ where it is inverted."""
        net = self.pin_net.get((inst, pin))
        if net is None:
            return "unconnected"
        if net in self.roots:
            return self.roots[net]
        driver = self.driver(net)
        if driver is None:
            root = "undriven"
        elif driver[0] == "PIN":
            root = driver[1]
        else:
            source = driver[0]
            if "GCLK" in self.pins(source):
                root = self.clock_root(source, "CLK")
            elif self.is_buffer(source):
                root = self.clock_root(source, "A")
            elif self.is_inverter(source):
                root = self.clock_root(source, "A")
                root = root[1:] if root.startswith("~") else "~" + root
            else:
                root = f"logic ({self.master_name(source)})"
        self.roots[net] = root
        return root

    def tied_high(self, inst, pin):
        driver = self.driver(self.pin_net.get((inst, pin), ""))
        return driver is not None and driver[0] != "PIN" and "tiehi" in self.master_name(driver[0])

    def tied_low_in(self, inst, pin, cluster):
        """Whether a pin's net has a tie-low of the cluster as its only source."""
        net = self.pin_net.get((inst, pin))
        if net is None:
            return False
        sources = []
        for member, member_pin in self.nets[net]:
            if member == "PIN":
                if self.ports.get(member_pin) != "OUTPUT":
                    sources.append((member, member_pin))
            elif self.pins(member).get(member_pin) in ("OUTPUT", "INOUT"):
                sources.append((member, member_pin))
        if len(sources) != 1 or sources[0][0] == "PIN":
            return False
        tie = sources[0][0]
        return tie.startswith(cluster) and re.search(r"_tielo$", self.master_name(tie)) is not None

    def unused_spare(self, inst):
        """A spare scan flop of a cluster that is still wired as placed: its
        inputs on its cluster's tie-low and its output unloaded."""
        cluster = SPARE_CLUSTER.match(inst)
        if cluster is None or not self.is_scan_flop(inst):
            return False
        if not all(self.tied_low_in(inst, pin, cluster.group(0)) for pin in SPARE_TIED):
            return False
        net = self.pin_net.get((inst, "Q"))
        return net is None or all(member == (inst, "Q") for member in self.nets[net])

    def scan_targets(self, net):
        """Scan inputs that a net reaches through buffers and inverters."""
        targets = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if self.ports.get(pin) == "OUTPUT" and pin.startswith("scan_out"):
                        targets.append(("port", pin, inverted))
                elif self.is_scan_flop(inst) and pin == "SCD":
                    targets.append(("flop", inst, inverted))
                elif self.is_latch(inst) and pin == "D":
                    targets.append(("lockup", inst, inverted))
                elif pin == "A" and (self.is_buffer(inst) or self.is_inverter(inst)):
                    output = "X" if self.is_buffer(inst) else "Y"
                    following = self.pin_net.get((inst, output))
                    if following:
                        pending.append((following, inverted ^ self.is_inverter(inst)))
        return targets

    def trace(self, port, problems):
        """Cells of the chain from an input port, and the port it ends on."""
        cells = []
        net = self.pin_net.get(("PIN", port))
        seen = set()
        while net is not None:
            targets = self.scan_targets(net)
            if len(targets) != 1:
                where = cells[-1][1] if cells else port
                what = "nothing" if not targets else ", ".join(target[1] for target in targets)
                problems.add(f"{port}: after {where} the chain reaches {what}")
                return cells, None
            kind, name, inverted = targets[0]
            if inverted:
                problems.add(f"{port}: the chain is inverted ahead of {name}")
            if kind == "port":
                return cells, name
            if name in seen:
                problems.add(f"{port}: the chain loops back to {name}")
                return cells, None
            seen.add(name)
            cells.append((kind, name))
            net = self.pin_net.get((name, "Q"))
        problems.add(f"{port}: {cells[-1][1] if cells else port} drives no net")
        return cells, None


# ---------------------------------------------------------------- rules
def check_order(label, cells, design, planned, sync_names, problems):
    """Lockups at clock and column changes, and the chain's last flop.
    Columns are those that the description plans, where it names the cell."""
    previous = None
    lockups = []
    for kind, name in cells:
        if name not in design.components:
            problems.add(f"{label}: {name} is not in the layout")
            continue
        if kind == "lockup":
            lockups.append(name)
            continue
        clock = design.clock_root(name, "CLK")
        column = planned.get(name, design.column(name))
        if previous is not None:
            previous_name, previous_clock, previous_column = previous
            changes = []
            if clock != previous_clock:
                changes.append(f"clock {previous_clock} to {clock}")
            if column != previous_column:
                changes.append(f"column {previous_column} to {column}")
            if changes and not lockups:
                problems.add(f"{label}: no lockup latch between {previous_name} and {name} ({', '.join(changes)})")
            if len(lockups) > 1:
                problems.add(f"{label}: {len(lockups)} lockup latches in a row ahead of {name}")
            for lockup in lockups:
                gate = design.clock_root(lockup, "GATE_N")
                if gate != previous_clock:
                    problems.add(f"{label}: lockup {lockup} is clocked by {gate}, not by the launching clock {previous_clock}")
                if not design.tied_high(lockup, "RESET_B"):
                    problems.add(f"{label}: lockup {lockup} has RESET_B not tied high")
                # The latch sits in the launching column, so that it is
                # clocked from the launching branch of the tree
                lockup_column = planned.get(lockup, design.column(lockup))
                if lockup_column != previous_column:
                    problems.add(f"{label}: lockup {lockup} lies in {lockup_column}, away from {previous_name} in {previous_column}")
            if lockups and is_first_stage(previous_name, sync_names):
                problems.add(f"{label}: synchronizer first stage {previous_name} feeds lockup {lockups[0]}")
        elif lockups:
            problems.add(f"{label}: the chain starts on lockup {lockups[0]}")
        previous = (name, clock, column)
        lockups = []
    if lockups:
        problems.add(f"{label}: the chain ends on lockup {lockups[-1]}")
    if previous is not None and is_first_stage(previous[0], sync_names):
        problems.add(f"{label}: the chain ends on synchronizer first stage {previous[0]}")


def check_scan_enable(design, skipped, problems):
    """scan_en reaches every scan enable pin, without inversion, through a
    buffer tree. Unused spare flops hold their enable low instead."""
    reached = {}
    buffers = 0
    depth = 0
    pending = [(design.pin_net.get(("PIN", "scan_en")), 0, 0)]
    seen = set()
    while pending:
        net, inverted, level = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        depth = max(depth, level)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            if pin == "SCE":
                reached[inst] = inverted
            elif pin == "A" and (design.is_buffer(inst) or design.is_inverter(inst)):
                buffers += 1
                output = design.pin_net.get((inst, "X" if design.is_buffer(inst) else "Y"))
                pending.append((output, inverted ^ design.is_inverter(inst), level + 1))
    enables = [inst for inst in design.components if "SCE" in design.pins(inst) and inst not in skipped]
    for inst in enables:
        if inst not in reached:
            problems.add(f"scan_en does not reach {inst}/SCE")
        elif reached[inst]:
            problems.add(f"scan_en reaches {inst}/SCE inverted")
    if enables and buffers == 0:
        problems.add(f"scan_en drives {len(enables)} enable pins with no buffer tree")
    return len(enables), buffers, depth


def main():
    parser = argparse.ArgumentParser(description="Check scan chains against a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="chain description")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, for the synchronizers")
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--max-spread", type=int, default=4, help="longest less shortest chain, in flops")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="how far, in um, a cell may have moved out of its planned column")
    parser.add_argument("--spares", metavar="MAP",
                        help="spare-cell map; its unused spare flops may stay off the chains")
    options = parser.parse_args()

    try:
        design = Design(options.def_path, options.lef)
        description = read_description(options.chains)
        sync_names = synchronizer_instances(options.rtl)
        unused_in_map = read_spare_map(options.spares) if options.spares else None
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print("scan chains: FAIL")
        return 1
    if not sync_names:
        print(f"FAIL cannot run: no synchronizer instances in {options.rtl}")
        print("scan chains: FAIL")
        return 1

    problems = Problems()

    # Spare flops: skipped only where their wiring shows them unused
    spare_flops = sorted(inst for inst in design.components if inst.startswith("spare_") and design.is_flop(inst))
    skipped = set()
    if unused_in_map is None:
        if spare_flops:
            problems.add(f"{len(spare_flops)} spare flops ({spare_flops[0]} first) and no spare-cell map")
    else:
        skipped = {inst for inst in spare_flops if design.unused_spare(inst)}
        if len(skipped) != unused_in_map:
            problems.add(f"{len(skipped)} spare flops skipped as unused, the map counts {unused_in_map}")

    # Columns as stitched. Later steps move cells a little, which may carry
    # one just across a column edge; more than the tolerance is a fault.
    planned = {}
    for chain, listed in description.items():
        for kind, clock, column, name in listed["cells"]:
            if column not in COLUMN_NAMES:
                problems.add(f"description of chain {chain} gives {name} the unknown column {column}")
                continue
            planned[name] = column
            if name in design.components:
                outside = design.distance_outside(name, column)
                if outside > options.tolerance:
                    problems.add(f"{name} lies {outside:.1f} um outside its column {column}")

    # Registers: every flop off tck is a scan flop
    scan_flops = set()
    for inst in design.components:
        if not design.is_flop(inst):
            continue
        root = design.clock_root(inst, "CLK")
        if design.is_scan_flop(inst):
            scan_flops.add(inst)
            if root not in ("clk", "pclk"):
                problems.add(f"scan flop {inst} is clocked by {root}")
        elif root.lstrip("~") != "tck":
            problems.add(f"flop {inst} on {root} is not a scan flop")

    # Chains as the netlist has them
    on_chain = {}
    lengths = {}
    lockup_total = 0
    for chain in range(options.count):
        port = f"scan_in[{chain}]"
        if port not in design.ports:
            problems.add(f"no port {port}")
            continue
        cells, end = design.trace(port, problems)
        if end is not None and end != f"scan_out[{chain}]":
            problems.add(f"{port} ends on {end}, not on scan_out[{chain}]")
        flops = [name for kind, name in cells if kind == "flop"]
        lengths[chain] = len(flops)
        lockup_total += len(cells) - len(flops)
        for name in flops:
            on_chain.setdefault(name, []).append(chain)
        check_order(f"chain {chain}", cells, design, planned, sync_names, problems)

        # The description must list the same cells in the same order
        listed = description.get(chain)
        if listed is None:
            problems.add(f"chain {chain} is not in the description")
            continue
        listed_cells = [(kind, name) for kind, _, _, name in listed["cells"]]
        check_order(f"description of chain {chain}", listed_cells, design, planned, sync_names, problems)
        if listed_cells != cells:
            index = next((i for i, pair in enumerate(zip(listed_cells, cells)) if pair[0] != pair[1]),
                         min(len(listed_cells), len(cells)))
            problems.add(f"description of chain {chain} differs from the netlist at cell {index + 1} "
                         f"({len(listed_cells)} cells listed, {len(cells)} traced)")
        if listed["length"] != len(flops) or listed["lockups"] != len(cells) - len(flops):
            problems.add(f"description of chain {chain} gives length {listed['length']} and "
                         f"{listed['lockups']} lockups, the netlist {len(flops)} and {len(cells) - len(flops)}")
        for kind, clock, column, name in listed["cells"]:
            if name not in design.components:
                continue
            actual_clock = design.clock_root(name, "GATE_N" if kind == "lockup" else "CLK")
            if clock != actual_clock:
                problems.add(f"description of chain {chain} gives {name} on {clock}, the layout on {actual_clock}")
    for chain in description:
        if chain >= options.count:
            problems.add(f"description lists chain {chain}, beyond {options.count} chains")

    # Every scan flop on exactly one chain
    missing = sorted(scan_flops - set(on_chain) - skipped)
    for name in missing[:20]:
        problems.add(f"scan flop {name} is on no chain")
    if len(missing) > 20:
        problems.add(f"{len(missing) - 20} more scan flops are on no chain")
    for name, chains in on_chain.items():
        if len(chains) > 1:
            problems.add(f"scan flop {name} is on chains {chains}")

    enables, buffers, depth = check_scan_enable(design, skipped, problems)

    # Balance
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        if spread > options.max_spread:
            problems.add(f"chain lengths differ by {spread}, more than {options.max_spread}")
    else:
        spread = 0

    print(f"scan flops      {len(scan_flops)}")
    print(f"chains          {len(lengths)}")
    print(f"lengths         {' '.join(str(lengths[chain]) for chain in sorted(lengths))}")
    print(f"spread          {spread}")
    print(f"lockup latches  {lockup_total}")
    print(f"column edges    {' '.join(f'{edge:.1f}' for edge in design.columns)} um")
    print(f"scan_en         {enables} enable pins, {buffers} buffers and inverters, {depth} levels")
    if unused_in_map is not None or spare_flops:
        print(f"spare flops     {len(spare_flops)} in the layout, {len(skipped)} skipped as unused, "
              f"map {unused_in_map if unused_in_map is not None else 'not given'}")
    if problems.lines:
        print(f"scan chains: FAIL ({len(problems.lines)} problems)")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
