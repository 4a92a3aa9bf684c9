#!/usr/bin/env python3
# ============================================================================
# eco1_reference.py  Reference netlist of ECO 1 from two syntheses
# ============================================================================
"""Builds the synthesized netlist of the patched RTL for ECO 1.

The flat netlist of release 1.0's synthesis holds every SRAM wrapper as its
macro and the AND gates that block its memory enables in scan mode. Each such
group is replaced by an instance of the patched wrapper, synthesized on its
own, and the cells that then drive nothing are removed. Every other cell is
release 1.0's synthesis of the same RTL, so that equivalence meets the same
adder structures as in release 1.0.
"""

import argparse
import re
import sys
from pathlib import Path

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("sdu_sram_sp512x64", ["A"]),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": ("sdu_sram_tp512x32", ["A", "B"]),
}
SCAN_MODE_FLOP = re.compile(r"^\\?u_tap\.scan_mode\$")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class NetlistError(Exception):
    pass


def output_pins(liberty_paths):
    """Output pins of every cell, from the Liberty files."""
    outputs = {}
    for path in liberty_paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    pins.add(re.sub(r"\[\d+\]$", "", pin.group(1)))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", bus.group(2)):
                    pins.add(bus.group(1))
            outputs[cell.group(1)] = pins
    return outputs


def split_items(expression):
    """Nets of a connection, in the written order."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unclosed concatenation {expression[:60]}")
        expression = expression[1:-1]
    items = [item.strip() for item in re.findall(r"\\\S+\s|[^,\s][^,]*", expression)]
    return [item for item in items if item]


def parse_instance(statement):
    match = re.match(r"\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
    if match is None:
        return None
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {}
    position = 0
    while True:
        dot = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if dot is None:
            break
        depth = 1
        index = dot.end()
        while depth and index < len(body):
            if body[index] == "\\":
                index = body.index(" ", index)
            elif body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise NetlistError(f"unbalanced pin {dot.group(1)} of {name}")
        pins[dot.group(1)] = body[dot.end():index - 1].strip()
        position = index
    return cell, name, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, type=Path, help="release 1.0's synthesized netlist")
    parser.add_argument("--wrapper", required=True, type=Path, action="append", help="a synthesized patched wrapper")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty with the cells' pin directions")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    text = args.release.read_text()
    module = re.search(r"^module\s+sdu\s*\(.*?^endmodule", text, re.S | re.M)
    if module is None:
        raise NetlistError(f"{args.release}: no module sdu")
    statements = module.group(0).split(";")

    # ---------------------------------------------------------------- instances
    instances = {}
    order = []
    for index, statement in enumerate(statements):
        head = statement.strip().split(None, 1)[0] if statement.strip() else ""
        if head == "assign":
            raise NetlistError("assign statements are not read")
        if head in ("module", "input", "output", "inout", "wire", "endmodule", ""):
            continue
        parsed = parse_instance(statement)
        if parsed is None:
            raise NetlistError(f"unread statement: {statement.strip()[:80]}")
        cell, name, pins = parsed
        if cell not in outputs:
            raise NetlistError(f"no Liberty cell {cell} for {name}")
        instances[name] = {"cell": cell, "pins": pins, "statement": index}
        order.append(name)

    def drivers():
        table = {}
        for name, instance in instances.items():
            for pin, expression in instance["pins"].items():
                if pin in outputs[instance["cell"]]:
                    for net in split_items(expression):
                        table[net] = (name, pin)
        return table

    def readers():
        table = {}
        for name, instance in instances.items():
            for pin, expression in instance["pins"].items():
                if pin not in outputs[instance["cell"]]:
                    for net in split_items(expression):
                        table.setdefault(net, []).append((name, pin))
        return table

    driven = drivers()

    def origin(net):
        inverted = False
        while True:
            if net not in driven:
                return None, inverted
            name, _ = driven[net]
            cell = instances[name]["cell"]
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not cell.startswith("sg13g2_buf_"):
                return name, inverted
            net = instances[name]["pins"]["A"]

    scan_flops = [name for name in instances if SCAN_MODE_FLOP.match(name)]
    if len(scan_flops) != 1:
        raise NetlistError(f"{len(scan_flops)} scan-mode registers found")
    scan_mode = instances[scan_flops[0]]["pins"]["Q"]

    def split_gate(net):
        name, inverted = origin(net)
        if name is None or inverted or not instances[name]["cell"].startswith("sg13g2_and2_"):
            raise NetlistError(f"enable net {net} is not driven by an AND gate")
        enable, blocked = [], []
        for pin in ("A", "B"):
            source, inverted = origin(instances[name]["pins"][pin])
            if source == scan_flops[0] and inverted:
                blocked.append(pin)
            else:
                enable.append(instances[name]["pins"][pin])
        if len(enable) != 1 or len(blocked) != 1:
            raise NetlistError(f"cannot tell scan mode from the enable at {name}")
        return name, enable[0]

    # ---------------------------------------------------------------- wrappers in place of macros
    removed = set()
    added = []
    wrapper_nets = set()
    macros = sorted(name for name in instances if instances[name]["cell"] in MACROS)
    for name in macros:
        pins = instances[name]["pins"]
        wrapper, ports = MACROS[instances[name]["cell"]]
        if not name.rstrip().endswith(".u_macro"):
            raise NetlistError(f"macro {name} is not a wrapper's u_macro")
        connections = {}
        for port in ports:
            prefix = "" if len(ports) == 1 else port.lower() + "_"
            gate, enable = split_gate(pins[f"{port}_MEN"])
            bist_gate, bist_enable = split_gate(pins[f"{port}_BIST_MEN"])
            if pins[f"{port}_BIST_CLK"] != pins[f"{port}_CLK"]:
                raise NetlistError(f"{name}: {port}_BIST_CLK and {port}_CLK differ")
            removed.update([gate, bist_gate])
            connections.update({
                prefix + "clk": pins[f"{port}_CLK"],
                prefix + "men": enable,
                prefix + "wen": pins[f"{port}_WEN"],
                prefix + "ren": pins[f"{port}_REN"],
                prefix + "addr": pins[f"{port}_ADDR"],
                prefix + "din": pins[f"{port}_DIN"],
                prefix + "dout": pins[f"{port}_DOUT"],
                prefix + "bist_en": pins[f"{port}_BIST_EN"],
                prefix + "bist_men": bist_enable,
                prefix + "bist_wen": pins[f"{port}_BIST_WEN"],
                prefix + "bist_ren": pins[f"{port}_BIST_REN"],
                prefix + "bist_addr": pins[f"{port}_BIST_ADDR"],
                prefix + "bist_din": pins[f"{port}_BIST_DIN"],
            })
        connections["disable_access"] = scan_mode
        removed.add(name)
        instance_name = name.rstrip()[: -len(".u_macro")] + " "
        lines = [f"  {wrapper} {instance_name}("]
        # A space ends every escaped name ahead of the closing parenthesis
        lines.append(",\n".join(f"    .{port}({net} )" for port, net in connections.items()))
        for net in connections.values():
            wrapper_nets.update(split_items(net))
        lines.append("  )")
        added.append("\n".join(lines))

    # The enable gates must have fed only their macro pins
    reading = readers()
    for gate in removed:
        if instances[gate]["cell"] in MACROS:
            continue
        out = instances[gate]["pins"]["X"]
        others = [reader for reader in reading.get(out, []) if reader[0] not in removed]
        if others:
            raise NetlistError(f"enable gate {gate} also drives {others[:3]}")

    # ---------------------------------------------------------------- dead cells
    port_nets = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")", module.group(0), re.M):
        high, low, net = declaration
        net = net.strip()
        if high:
            port_nets.update(f"{net}[{bit}]" for bit in range(int(low), int(high) + 1))
        port_nets.add(net)

    swept = 0
    while True:
        reading = {}
        for name, instance in instances.items():
            if name in removed:
                continue
            for pin, expression in instance["pins"].items():
                if pin not in outputs[instance["cell"]]:
                    for net in split_items(expression):
                        reading[net] = True
        dead = []
        for name, instance in instances.items():
            if name in removed or instance["cell"] in MACROS or "sdfrbp" in instance["cell"] or "dfrbp" in instance["cell"]:
                continue
            nets = [net for pin, expression in instance["pins"].items()
                    if pin in outputs[instance["cell"]] for net in split_items(expression)]
            if nets and not any(net in reading or net in wrapper_nets or net in port_nets for net in nets):
                dead.append(name)
        if not dead:
            break
        removed.update(dead)
        swept += len(dead)

    # ---------------------------------------------------------------- output
    drop = {instances[name]["statement"] for name in removed}
    kept = [statement for index, statement in enumerate(statements) if index not in drop]
    body = ";".join(kept)
    end = body.rstrip().rfind("endmodule")
    body = body[:end] + ";\n".join(added) + ";\n" + body[end:]
    wrappers = "\n".join(path.read_text() for path in args.wrapper)
    header = "// Generated by scripts/eco1_reference.py from release 1.0's synthesis and the\n" \
             "// synthesized patched wrappers; do not edit\n"
    args.output.write_text(header + text[:module.start()] + body + text[module.end():] + "\n" + wrappers)
    print(f"eco1 reference: {len(macros)} wrappers in place of their macros, "
          f"{len(removed) - len(macros) - swept} enable gates and {swept} unread cells removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, KeyError, ValueError) as error:
        print(f"eco1 reference: FAIL {error}")
        sys.exit(1)
