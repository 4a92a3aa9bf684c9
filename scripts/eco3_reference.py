#!/usr/bin/env python3
# ============================================================================
# eco3_reference.py  Reference netlist of ECO 3 with the patched TAP
# ============================================================================
"""Replaces the TAP's logic in release 1.1's reference by the patched TAP."""

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco1_reference import IDENTIFIER, NetlistError, output_pins, parse_instance, split_items  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")", re.M)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")
SHOWN = 8


def sequential_cells(liberty_paths):
    """Liberty cells that hold state."""
    cells = set()
    for path in liberty_paths:
        with open(path) as source:
            text = source.read()
        heads = re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        starts = [(match.start(), match.group(1)) for match in heads]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(", text[start:end]):
                cells.add(cell)
    return cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name + " " if name.startswith("\\") else name


def listed(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(plain(item) for item in items[:SHOWN]) + more


class Module:
    """One module of a gate netlist: ports, declarations and instances."""

    def __init__(self, text, name, outputs):
        match = re.search(r"^module\s+" + re.escape(name) + r"\s*\(.*?^endmodule", text, re.S | re.M)
        if match is None:
            raise NetlistError(f"no module {name}")
        self.start, self.end = match.start(), match.end()
        self.statements = match.group(0).split(";")
        self.ports = {}
        self.instances = {}
        self.declared = {}
        for index, statement in enumerate(self.statements):
            words = statement.split(None, 1)
            head = words[0] if words else ""
            if head in ("input", "output", "inout"):
                declaration = DECLARATION.match(statement)
                if declaration is None:
                    raise NetlistError(f"{name}: unread declaration {statement.strip()[:80]}")
                direction, high, low, net = declaration.groups()
                net = net.strip()
                bits = [f"{net}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [net]
                self.ports[net] = (direction, bits)
            elif head == "wire":
                net = statement.split(None, 1)[1].strip()
                self.declared[net] = index
            elif head == "assign":
                raise NetlistError(f"{name}: assign statements are not read")
            elif head not in ("module", "endmodule", ""):
                parsed = parse_instance(statement)
                if parsed is None:
                    raise NetlistError(f"{name}: unread statement {statement.strip()[:80]}")
                cell, instance, pins = parsed
                if cell not in outputs:
                    raise NetlistError(f"{name}: no cell or module {cell} for {instance}")
                self.instances[instance] = {"cell": cell, "pins": pins, "statement": index}
        self.outputs = outputs

    def nets(self, instance, want_outputs):
        cell = self.instances[instance]["cell"]
        for pin, expression in self.instances[instance]["pins"].items():
            if (pin in self.outputs[cell]) == want_outputs:
                for net in split_items(expression):
                    if not CONSTANT.match(net):
                        yield pin, net

    def drivers(self):
        table = {}
        for instance in self.instances:
            for pin, net in self.nets(instance, True):
                if net in table:
                    raise NetlistError(f"net {plain(net)} has two drivers")
                table[net] = (instance, pin)
        return table

    def port_bits(self, direction):
        return {bit for kind, bits in self.ports.values() if kind == direction for bit in bits}


def module_outputs(text):
    """Output ports of the modules that a netlist defines, as for a cell."""
    outputs = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        outputs[match.group(1)] = {net.strip() for direction, _, _, net in DECLARATION.findall(match.group(0))
                                   if direction == "output"}
    return outputs


def register_key(instance, prefix=""):
    """The register's name in the RTL, without the synthesis suffix."""
    name = plain(instance)
    if not name.startswith(prefix):
        return None
    return name[len(prefix):].split("$", 1)[0]


def rtl_connections(path, module, instance):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\b" + re.escape(module) + r"\s+" + re.escape(instance) + r"\s*\((.*?)\)\s*;", text, re.S)
    if match is None:
        raise NetlistError(f"{path}: no instance {instance}")
    return dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release 1.1's reference netlist")
    parser.add_argument("--tap", required=True, help="the patched TAP, synthesized on its own")
    parser.add_argument("--rtl", required=True, help="the top RTL file with the TAP instance")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--instance", default="u_tap")
    parser.add_argument("--module", default="sdu_tap")
    parser.add_argument("--top", default="sdu")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = output_pins(args.liberty)
    sequential = sequential_cells(args.liberty)
    with open(args.release) as source:
        text = source.read()
    with open(args.tap) as source:
        tap_text = source.read()
    reference = Module(text, args.top, {**cells, **module_outputs(text)})
    tap = Module(tap_text, args.module, cells)
    prefix = args.instance + "."

    # ---------------------------------------------------------------- registers by name
    def registers(module, path=""):
        found = {}
        for instance, record in module.instances.items():
            key = register_key(instance, path)
            if key is None or (module is tap and record["cell"] not in sequential):
                continue
            if key in found:
                raise NetlistError(f"two registers named {key}")
            found[key] = instance
        return found

    old = registers(reference, prefix)
    new = registers(tap)
    combinational = [name for name in old.values() if reference.instances[name]["cell"] not in sequential]
    if combinational:
        raise NetlistError(f"cells under {args.instance} that are no registers: {listed(combinational)}")
    if old.keys() != new.keys():
        missing = [new[key] for key in new.keys() - old.keys()]
        extra = [old[key] for key in old.keys() - new.keys()]
        raise NetlistError(f"registers not paired: new TAP only {listed(missing) or 'none'}; "
                           f"reference only {listed(extra) or 'none'}")
    pairs = {new[key]: old[key] for key in new}

    # ---------------------------------------------------------------- port nets
    # An input goes to the reference net on the same pin of the same register,
    # else to the top port that the RTL connects to it; an output to the net
    # of the register that drives it
    reference_drivers = reference.drivers()
    tap_drivers = tap.drivers()
    top_bits = reference.port_bits("input") | reference.port_bits("output")
    connections = rtl_connections(args.rtl, args.module, args.instance)
    port_net = {}
    for port, (direction, bits) in tap.ports.items():
        for bit in bits:
            places = []
            if direction == "input":
                places = [(instance, pin) for instance in pairs for pin, net in tap.nets(instance, False) if net == bit]
            elif bit in tap_drivers and tap_drivers[bit][0] in pairs:
                places = [tap_drivers[bit]]
            found = set()
            for instance, pin in places:
                if pin not in reference.instances[pairs[instance]]["pins"]:
                    raise NetlistError(f"{plain(pairs[instance])} has no pin {pin}")
                found.add(reference.instances[pairs[instance]]["pins"][pin].strip())
            top = connections.get(port)
            if top is not None:
                top_bit = top + bit[len(port):]
                if top_bit in top_bits:
                    found.add(top_bit)
            if len(found) != 1:
                raise NetlistError(f"TAP port {bit}: {'no net' if not found else 'nets ' + listed(found)} "
                                   f"in the reference")
            port_net[bit] = found.pop()
    inputs = {port_net[bit] for bit in tap.port_bits("input")}

    # ---------------------------------------------------------------- cones of the old TAP
    # Every leaf must be a TAP register or a net that a TAP input takes;
    # anything else is logic of the core that the TAP's cells would carry off
    cone = set()
    outside = []
    visited = set()
    stack = [(net, name) for name in old.values() for _, net in reference.nets(name, False)]
    stack += [(port_net[bit], bit) for bit in tap.port_bits("output")]
    while stack:
        net, reader = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in inputs:
            continue
        driver = reference_drivers.get(net)
        if driver is None:
            kind = "top input" if net in top_bits else "undriven"
            outside.append(f"{plain(net)} ({kind}, read by {plain(reader)})")
            continue
        name = driver[0]
        if name in old.values():
            continue
        if reference.instances[name]["cell"] in sequential or reference.instances[name]["cell"] not in cells:
            outside.append(f"{plain(net)} (from {plain(name)}, read by {plain(reader)})")
            continue
        cone.add(name)
        stack += [(input_net, name) for _, input_net in reference.nets(name, False)]
    if outside:
        raise NetlistError(f"TAP cones reach outside the TAP at {'; '.join(sorted(outside)[:4])} ({len(outside)} in all)")

    # ---------------------------------------------------------------- new TAP in place
    # Registers take the instance and output net of their pair, so that the
    # layout's registers keep their names; the other cells and nets go under
    # the instance's path
    renamed = {}
    fresh = set()
    for instance in tap.instances:
        for _, net in list(tap.nets(instance, True)) + list(tap.nets(instance, False)):
            if net in renamed:
                continue
            if net in port_net:
                renamed[net] = port_net[net]
            elif net in tap_drivers and tap_drivers[net][0] in pairs:
                driver, pin = tap_drivers[net]
                renamed[net] = reference.instances[pairs[driver]]["pins"][pin].strip()
            else:
                renamed[net] = "\\" + prefix + plain(net)
                fresh.add(renamed[net])

    added = {}
    for instance, record in tap.instances.items():
        pins = {}
        for pin, expression in record["pins"].items():
            nets = split_items(expression)
            if len(nets) != 1:
                raise NetlistError(f"TAP cell {plain(instance)} pin {pin}: {len(nets)} nets")
            pins[pin] = nets[0] if CONSTANT.match(nets[0]) else renamed[nets[0]]
        added[pairs.get(instance, "\\" + prefix + plain(instance))] = {"cell": record["cell"], "pins": pins}

    # ---------------------------------------------------------------- unread cells of the old cones
    removed = set(old.values())
    top_outputs = reference.port_bits("output")
    read = Counter(top_outputs)
    for name in reference.instances:
        if name not in removed:
            read.update(net for _, net in reference.nets(name, False))
    for record in added.values():
        read.update(net for pin, net in record["pins"].items() if pin not in cells[record["cell"]])
    dead = [name for name in cone if not any(read[net] for _, net in reference.nets(name, True))]
    while dead:
        name = dead.pop()
        removed.add(name)
        for _, net in reference.nets(name, False):
            read[net] -= 1
            driver = reference_drivers.get(net, (None,))[0]
            if (read[net] == 0 and driver in cone and driver not in removed and driver not in dead
                    and not any(read[output] for _, output in reference.nets(driver, True))):
                dead.append(driver)

    # ---------------------------------------------------------------- merged netlist checked
    merged = [(name, reference.instances[name]) for name in reference.instances if name not in removed]
    reference_nets = reference.port_bits("input") | top_outputs
    for name, _ in merged:
        reference_nets.update(net for _, net in reference.nets(name, False))
        reference_nets.update(net for _, net in reference.nets(name, True))
    clashes = [name for name, _ in merged if name in added] + sorted(fresh & reference_nets)
    if clashes:
        raise NetlistError(f"names of the new TAP already in the reference: {listed(clashes)}")

    merged += list(added.items())
    merged_outputs = {**cells, **reference.outputs}
    driven = Counter(reference.port_bits("input"))
    readers = {}
    for name, record in merged:
        for pin, expression in record["pins"].items():
            for net in split_items(expression):
                if CONSTANT.match(net):
                    continue
                if pin in merged_outputs[record["cell"]]:
                    driven[net] += 1
                else:
                    readers.setdefault(net, name)
    problems = [f"{plain(net)} driven {count} times" for net, count in driven.items() if count > 1]
    problems += [f"{plain(net)} read by {plain(name)} has no driver" for net, name in readers.items()
                 if net not in driven]
    problems += [f"output {plain(bit)} has no driver" for bit in top_outputs if bit not in driven]
    if problems:
        raise NetlistError(f"merged netlist: {len(problems)} faults, {'; '.join(sorted(problems)[:4])}")

    # ---------------------------------------------------------------- output
    # Declarations go with the nets that only the removed cells used
    used = set(driven) | set(readers)
    left = {net for name in removed for _, net in list(reference.nets(name, True)) + list(reference.nets(name, False))}
    drop = {reference.instances[name]["statement"] for name in removed}
    drop |= {index for net, index in reference.declared.items() if net in left and net not in used}
    kept = [statement for index, statement in enumerate(reference.statements) if index not in drop]
    body = ";".join(kept)
    end = body.rstrip().rfind("endmodule")
    lines = [f"  wire {written(net)}" for net in sorted(fresh - set(reference.declared))]
    for name, record in added.items():
        pins = ",\n".join(f"    .{pin}({written(net)})" for pin, net in record["pins"].items())
        lines.append(f"  {record['cell']} {written(name)} (\n{pins}\n  )")
    body = body[:end] + ";\n".join(lines) + ";\n" + body[end:]
    header = "// Generated by scripts/eco3_reference.py from release 1.1's reference and the\n" \
             "// patched TAP synthesized on its own; do not edit\n"
    with open(args.output, "w") as output:
        output.write(header + text[:reference.start] + body + text[reference.end:])

    suffixes = sum(1 for new_name, old_name in pairs.items()
                   if new_name.split("$", 1)[-1] != old_name.split("$", 1)[-1])
    swept = len(removed) - len(pairs)
    print(f"eco3 reference: {len(pairs)} registers paired by name ({suffixes} with another synthesis suffix), "
          f"{len(port_net)} port bits placed")
    print(f"eco3 reference: {len(removed)} cells removed ({len(pairs)} registers, {swept} of {len(cone)} cone cells, "
          f"{len(cone) - swept} kept for other readers), {len(added)} cells added")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"eco3 reference: FAIL {error}")
        sys.exit(1)
