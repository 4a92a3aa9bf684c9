#!/usr/bin/env python3
# ============================================================================
# apply_change_list.py  ECO change list applied to a Verilog netlist
# ============================================================================

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
CLUSTER = re.compile(r"spare_c\d+_r\d+_")
VERSION_TIES = ("tielo_5", "L_LO", "tiehi_1", "L_HI")


class ChangeError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------- netlist
class Netlist:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.instances = {}
        self.nets = {}
        header = re.search(r"^\s*module\b.*?\);", text, re.M | re.S)
        if header is None:
            raise ChangeError(f"{path}: no module header")
        for match in INSTANCE.finditer(text, header.end()):
            master, name, body = match.group(1), match.group(2), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {}
            for connection in CONNECTION.finditer(body):
                spelling = connection.group(2).strip()
                start = match.start(3) + connection.start(2)
                pins[connection.group(1)] = (plain(spelling), start, match.start(3) + connection.end(2))
                if spelling:
                    self.nets.setdefault(plain(spelling), spelling)
            if plain(name) in self.instances:
                raise ChangeError(f"{path}: instance {plain(name)} twice")
            self.instances[plain(name)] = (master, pins)
        if not self.instances:
            raise ChangeError(f"{path}: no instance read")

    def on_net(self, net):
        return [(name, master, pin) for name, (master, pins) in self.instances.items()
                for pin, connection in pins.items() if connection[0] == net]

    def edit(self, changes):
        """Netlist text with each (instance, pin) moved to its new net."""
        edits = []
        for name, pin, net in changes:
            _, start, end = self.instances[name][1][pin]
            spelling = self.nets[net]
            edits.append((start, end, spelling + " " if spelling.startswith("\\") else spelling))
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text


# ---------------------------------------------------------------- change list
def read_changes(path):
    spares = {}
    pins = []
    listed = set()
    try:
        source = open(path)
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "spare" and len(words) == 3:
                if words[1] in spares:
                    raise ChangeError(f"{path}:{number}: spare {words[1]} taken twice")
                spares[words[1]] = words[2]
            elif words[0] == "pin" and len(words) == 6:
                if (words[1], words[2]) in listed:
                    raise ChangeError(f"{path}:{number}: pin {words[1]}/{words[2]} listed twice")
                listed.add((words[1], words[2]))
                pins.append((number, *words[1:]))
            else:
                raise ChangeError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not pins:
        raise ChangeError(f"{path}: no pin line")
    return spares, pins


def apply_changes(netlist, path):
    spares, pins = read_changes(path)
    differences = []
    for name in spares:
        if name not in netlist.instances:
            differences.append(f"spare {name} is not in the netlist")
    changes = []
    for number, name, pin, master, before, after in pins:
        where = f"{path}:{number}: {name}/{pin}"
        if name not in netlist.instances:
            differences.append(f"{where}: no such instance")
            continue
        actual_master, connections = netlist.instances[name]
        if actual_master != master:
            differences.append(f"{where}: master is {actual_master}, listed {master}")
        if name.startswith("spare_") and name not in spares:
            differences.append(f"{where}: spare cell not listed as taken")
        if pin not in connections:
            differences.append(f"{where}: pin not connected")
            continue
        if connections[pin][0] != before:
            differences.append(f"{where}: net is {connections[pin][0] or 'none'}, listed before {before}")
        if after not in netlist.nets:
            differences.append(f"{where}: {after} is no net of the netlist")
        changes.append((name, pin, after))
    if differences:
        raise ChangeError("\n".join(differences))
    print(f"change list: {len(changes)} pins of {len({name for name, _, _ in changes})} instances "
          f"reconnected, {len(spares)} spare cells taken")
    return changes


# ---------------------------------------------------------------- version tie
def move_tie(netlist, bit):
    """Change-list line that moves a version bit's A0 to its cluster's other tie."""
    flops = [(name, master) for name, master, pin in netlist.on_net(f"u_tap.dr_shift[{bit}]")
             if pin == "Q" and re.match(r"sg13g2_s?dfrbpq", master)]
    if len(flops) != 1:
        raise ChangeError(f"bit {bit}: {len(flops)} flops drive u_tap.dr_shift[{bit}], not 1")
    flop = flops[0][0]
    data = netlist.instances[flop][1]["D"][0]
    muxes = [name for name, master, pin in netlist.on_net(data)
             if pin == "X" and master.startswith("sg13g2_mux2") and CLUSTER.match(name)]
    if len(muxes) != 1:
        raise ChangeError(f"bit {bit}: {flop} D ({data}) is not driven by a spare multiplexer")
    mux = muxes[0]
    mux_master, mux_pins = netlist.instances[mux]
    value = mux_pins["A0"][0]
    ties = [name for name, master, pin in netlist.on_net(value) if pin in ("L_LO", "L_HI")]
    cluster = CLUSTER.match(mux).group(0)
    low, low_pin, high, high_pin = VERSION_TIES
    if ties == [cluster + low]:
        target, target_pin = cluster + high, high_pin
    elif ties == [cluster + high]:
        target, target_pin = cluster + low, low_pin
    else:
        raise ChangeError(f"bit {bit}: {mux} A0 ({value}) is not on {cluster}{low} or {cluster}{high}")
    if target not in netlist.instances or target_pin not in netlist.instances[target][1]:
        raise ChangeError(f"bit {bit}: no tie {target} with pin {target_pin}")
    after = netlist.instances[target][1][target_pin][0]
    print(f"move tie: bit {bit} {mux} A0 from {ties[0]} to {target}")
    print(f"pin  {mux}  A0  {mux_master}  {value}  {after}")
    return [(mux, "A0", after)]


def main():
    parser = argparse.ArgumentParser(description="Apply an ECO change list to a Verilog netlist.")
    parser.add_argument("--netlist", required=True, help="netlist to start from")
    parser.add_argument("--changes", help="change list: spare and pin lines")
    parser.add_argument("--move-tie", type=int, action="append", default=[], metavar="BIT",
                        help="move the version bit's A0 to the other tie of its cluster, repeated")
    parser.add_argument("--output", required=True, help="changed netlist")
    options = parser.parse_args()
    if not options.changes and not options.move_tie:
        parser.error("nothing to do: give --changes, --move-tie or both")
    if any(bit not in range(28, 32) for bit in options.move_tie):
        parser.error("--move-tie takes a version bit, 28 to 31")
    if os.path.exists(options.output) and os.path.samefile(options.netlist, options.output):
        parser.error("--output is the netlist itself")

    try:
        with open(options.netlist) as source:
            netlist = Netlist(source.read(), options.netlist)
        if options.changes:
            netlist = Netlist(netlist.edit(apply_changes(netlist, options.changes)), options.netlist)
        for bit in options.move_tie:
            netlist = Netlist(netlist.edit(move_tie(netlist, bit)), options.netlist)
    except (ChangeError, OSError) as error:
        print(f"apply change list: FAIL\n{error}", file=sys.stderr)
        return 1

    with open(options.output, "w") as output:
        output.write(netlist.text)
    print(f"apply change list: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
