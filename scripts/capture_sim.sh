#!/bin/sh
# ============================================================================
# capture_sim.sh  Scan capture simulation on a netlist
# ============================================================================

set -u

fail() {
    echo "SCAN CAPTURE: FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 NETLIST CHAIN_DESCRIPTION WORK_FOLDER"
netlist=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}

# CAPTURE_SIM_CMD is the simulator's command line up to its file list, which
# must exit non-zero on an error
[ -n "${CAPTURE_SIM_CMD:-}" ] || fail "CAPTURE_SIM_CMD names no simulator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain description $chains"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/cells.txt" "$work/capture_refs.svh" "$work/read_ports.txt" "$work/sim.log" "$work/excluded.txt" \
    "$work/spares.txt"
bypass=${CAPTURE_BYPASS:-0}
patterns=${CAPTURE_PATTERNS:-1}
case $bypass in
    0|1) ;;
    *) fail "CAPTURE_BYPASS is $bypass, not 0 or 1" ;;
esac
case $patterns in
    ''|*[!0-9]*|0) fail "CAPTURE_PATTERNS is '$patterns', not a count of one or more" ;;
esac
# CAPTURE_SPARES is the spare-cell map of a netlist with spare clusters
spares=${CAPTURE_SPARES:-}
[ -z "$spares" ] || [ -s "$spares" ] || fail "no spare-cell map $spares"
# CAPTURE_IDCODE is the layout's IDCODE in hexadecimal (0x2534_9001), where
# it is not the bench's own default
idcode=$(echo "${CAPTURE_IDCODE:-}" | sed 's/^0[xX]//; s/_//g')
case $idcode in
    '') ;;
    *[!0-9a-fA-F]*) fail "CAPTURE_IDCODE is '$CAPTURE_IDCODE', not a hexadecimal value" ;;
    ?????????*) fail "CAPTURE_IDCODE is '$CAPTURE_IDCODE', wider than 32 bits" ;;
esac

# CAPTURE_DESIGN is the design description whose clk period runs the resets
# and the TAP sequence ahead of the shift; the bench must print it back
# within 1 ps
description=${CAPTURE_DESIGN:-design.json}
case $description in
    /*) ;;
    *) description=$here/$description ;;
esac
period=$("$python" -c 'import json, sys
periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print(float(periods[0]))' "$description") || fail "cannot read the clk period of $description"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v $memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

# ---------------------------------------------------------------- cell table
# The netlist is read once to check the chain order against the stitched scan
# paths, to find the clock gate of each flop, and to trace each functional D
# input back to its source registers, macros and ports. The testbench gets a
# table of the flops and an include file with a hierarchical reference to the
# D and Q pins of each flop and to the enable of each clock gate. The read
# ports of the macros are listed with the flops downstream of each, either
# directly or through the port's scan-mode bypass multiplexer, and the include
# file gets a task that forces a port's bypass outputs to X.
# shellcheck disable=SC2086
"$python" - "$netlist" "$chains" "$work" "$spares" "$bypass" $models <<'EOF' || fail "cannot build the cell table from $netlist and $chains"
import re
import sys

netlist_path, chains_path, work, spare_map, bypass_arg = sys.argv[1:6]
model_paths = sys.argv[6:]
bypass_mode = bypass_arg == "1"


def stop(text):
    print(f"capture table: {text}")
    sys.exit(1)


# ---------------------------------------------------------------- output pins
outputs = {}
for path in model_paths:
    with open(path) as model:
        text = model.read()
    for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        pins = set()
        for declaration in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);", module.group(2)):
            pins.update(name.strip() for name in declaration.group(1).split(","))
        outputs[module.group(1)] = pins

# ---------------------------------------------------------------- netlist
with open(netlist_path) as source:
    text = source.read()
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|[(){}.,;]")
words = token.findall(text[text.index(");") + 2:])
instances = {}
index = 0
while index < len(words):
    word = words[index]
    if word == "endmodule":
        break
    if word in ("input", "output", "inout", "wire"):
        index = words.index(";", index) + 1
        continue
    cell, name = word, words[index + 1]
    if words[index + 2] != "(" or cell not in outputs:
        stop(f"cannot read the netlist at {cell} {name}")
    index += 3
    pins = {}
    while words[index] != ")":
        if words[index] == ",":
            index += 1
            continue
        pin = words[index + 1]
        index += 3
        nets = []
        while words[index] != ")":
            if words[index] not in "{},":
                nets.append(words[index])
            index += 1
        pins[pin] = nets
        index += 1
    instances[name] = (cell, pins)
    index += 2

driver = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if pin in outputs.get(cell, ()):
            for net in nets:
                driver[net] = (name, pin)


def kind(name):
    return instances[name][0]


def walk(net, through_latches=False):
    """Source of a net through buffers, inverters and optionally lockup latches."""
    inverted = 0
    latches = []
    while net in driver:
        name, _ = driver[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"][0]
        elif cell.startswith("sg13g2_inv"):
            net = pins["A"][0]
            inverted ^= 1
        elif through_latches and cell.startswith("sg13g2_dllrq"):
            latches.append(name)
            net = pins["D"][0]
        else:
            return name, inverted, latches
    return net, inverted, latches


def origin(net):
    """Driving pin of a net behind buffers."""
    while net in driver:
        name, pin = driver[net]
        cell, pins = instances[name]
        if not re.match(r"sg13g2_(buf|dlygate)", cell):
            return name, pin
        net = pins["A"][0]
    return None


def clock_of(net):
    """Clock port and clock gate behind a clock pin."""
    gate = None
    while net in driver:
        name, _ = driver[net]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_slgcp"):
            if gate is not None:
                stop(f"two clock gates in series at {name}")
            gate = name
            net = pins["CLK"][0]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            net = pins["A"][0]
        else:
            stop(f"clock net {net} is driven by {cell} {name}")
    return net, gate


sequential = re.compile(r"sg13g2_(sdfrbpq|dfrbpq|dllrq|slgcp)")


def cone(net):
    """Registers and macro read ports that a net depends on within one cycle.

    A bypass multiplexer counts as an ordinary cell, but its input from the
    macro is not followed, because scan mode selects the bypass value.
    """
    seen = set()
    stack = [net]
    registers = set()
    direct = set()
    bypassed = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell.startswith("RM_"):
            direct.add(port_number[(name, pin)])
        elif sequential.match(cell):
            registers.add(name)
        else:
            skipped = None
            if name in bypass:
                port, skipped = bypass[name]
                bypassed.add(port)
            for input_pin, nets in pins.items():
                if input_pin not in outputs[cell] and input_pin != skipped:
                    stack.extend(nets)
    return registers, direct, bypassed


# ---------------------------------------------------------------- read ports
# Every output bus of a macro is a read port. A two-input multiplexer with
# exactly one data input on a port's read data is a bit of that port's
# bypass. With the bypass (CAPTURE_BYPASS=1) every read port reaches its
# logic only through its bypass, so any logic cell with exactly one input on
# a port's read data is a bit of it: the multiplexer of an ECO, or the gate
# of a synthesized bypass that takes the read data and the scan-mode select.
# Without it (release 1.0) logic reads the macros directly.
ports = []
port_number = {}
for name in sorted(instances):
    cell, pins = instances[name]
    if cell.startswith("RM_"):
        for pin in sorted(outputs[cell]):
            port_number[(name, pin)] = len(ports)
            ports.append({"macro": name, "pin": pin, "bits": len(pins.get(pin, [])), "nets": []})
if len(ports) != 18:
    stop(f"{len(ports)} macro read ports, not 18")

bypass = {}
for name, (cell, pins) in instances.items():
    if cell.startswith("RM_") or sequential.match(cell) or re.match(r"sg13g2_(buf|dlygate)", cell):
        continue
    if bypass_mode:
        candidates = [pin for pin, nets in sorted(pins.items()) if pin not in outputs.get(cell, ()) and len(nets) == 1]
    elif cell.startswith("sg13g2_mux2"):
        candidates = ["A0", "A1"]
    else:
        continue
    sides = [(pin, origin(pins[pin][0])) for pin in candidates]
    sides = [(pin, source) for pin, source in sides if source in port_number]
    if len(sides) == 1:
        pin, source = sides[0]
        bypass[name] = (port_number[source], pin)
        driven = [nets[0] for pin, nets in sorted(pins.items()) if pin in outputs.get(cell, ())]
        if len(driven) != 1:
            stop(f"bypass cell {name} ({cell}) has {len(driven)} outputs")
        ports[port_number[source]]["nets"].append(driven[0])
for port in ports:
    if len(port["nets"]) > port["bits"]:
        stop(f"{port['macro']} {port['pin']} has {len(port['nets'])} bypass multiplexers for {port['bits']} bits")


# ---------------------------------------------------------------- chains
chains = []
with open(chains_path) as description:
    for line in description:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "end":
            continue
        if fields[0] == "chain":
            chains.append({"length": int(fields[5]), "cells": []})
            continue
        if not chains or len(fields) != 4 or fields[0] not in ("flop", "lockup"):
            stop(f"cannot read the chain description line: {line.strip()}")
        instance = re.sub(r"\\(.)", r"\1", fields[3])
        name = "\\" + instance if "\\" + instance in instances else instance
        if name not in instances:
            stop(f"{instance} of the chain description is not in the netlist")
        chains[-1]["cells"].append((fields[0], fields[1], name))
if len(chains) != 16:
    stop(f"{len(chains)} chains described, not 16")

# ---------------------------------------------------------------- flops
flops = []
domain = {}
for number, chain in enumerate(chains):
    previous = f"scan_in[{number}]"
    lockups = []
    position = 0
    for cell_kind, clock, name in chain["cells"]:
        pins = instances[name][1]
        root, gate = clock_of(pins["CLK" if cell_kind == "flop" else "GATE_N"][0])
        if root != clock:
            stop(f"{name} is clocked from {root}, described as {clock}")
        domain[name] = clock
        if cell_kind == "lockup":
            lockups.append(name)
            continue
        if not kind(name).startswith("sg13g2_sdfrbpq"):
            stop(f"{name} is a {kind(name)}, not a scan flop")
        source, inverted, latches = walk(pins["SCD"][0], through_latches=True)
        if source != previous or latches != lockups or inverted:
            stop(f"chain {number}: {name} shifts from {source}, described after {previous}")
        enable, inverted, _ = walk(pins["SCE"][0])
        if enable != "scan_en" or inverted:
            stop(f"{name} takes its scan enable from {enable}")
        flops.append({"chain": number, "position": position, "name": name, "clock": clock, "gate": gate})
        previous = name
        lockups = []
        position += 1
    source, inverted, latches = walk(f"scan_out[{number}]", through_latches=True)
    if source != previous or latches != lockups or inverted:
        stop(f"scan_out[{number}] is driven from {source}, described from {previous}")
    if position != chain["length"]:
        stop(f"chain {number} lists {position} flops, its header {chain['length']}")

for name, (cell, pins) in instances.items():
    if cell.startswith("sg13g2_dfrbpq"):
        domain[name] = clock_of(pins["CLK"][0])[0]

# ---------------------------------------------------------------- spare flops
# A spare flop off the chains is skipped only while its D, SCD, SCE and
# RESET_B sit on a tie-low of its own cluster and its Q drives nothing; with
# a map, every other scan flop must be on a chain
input_ports = set()
for declaration in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
    input_ports.update(name.strip() for name in declaration.group(1).split(","))
sources = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if pin in outputs.get(cell, ()):
            for net in nets:
                sources[net] = sources.get(net, 0) + 1


def tied_low_in(pins, pin, cluster):
    nets = pins.get(pin, [])
    if len(nets) != 1 or sources.get(nets[0], 0) != 1 or nets[0].split("[")[0] in input_ports:
        return False
    tie, tie_pin = driver[nets[0]]
    return tie.startswith(cluster) and kind(tie) == "sg13g2_tielo" and tie_pin == "L_LO"


loads = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if pin not in outputs.get(cell, ()):
            for net in nets:
                loads[net] = loads.get(net, 0) + 1
output_ports = set()
for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
    output_ports.update(name.strip() for name in declaration.group(1).split(","))


def unloaded(pins, pin):
    return all(loads.get(net, 0) == 0 and net.split("[")[0] not in output_ports for net in pins.get(pin, []))


def unused_spare(name):
    cluster = re.match(r"spare_c\d+_r\d+_", name)
    cell, pins = instances[name]
    return (cluster is not None and cell.startswith("sg13g2_sdfrbpq")
            and all(tied_low_in(pins, pin, cluster.group(0)) for pin in ("D", "SCD", "SCE", "RESET_B"))
            and unloaded(pins, "Q"))


on_chain = {flop["name"] for flop in flops}
spare_flops = sorted(name for name, (cell, _) in instances.items()
                     if name.startswith("spare_") and re.match(r"sg13g2_s?dfrbpq", cell))
skipped = []
if not spare_map:
    if spare_flops:
        stop(f"{len(spare_flops)} spare flops ({spare_flops[0]} first) and no spare-cell map")
else:
    try:
        with open(spare_map) as listing:
            counts = [line.rstrip("\n") for line in listing
                      if line.startswith("#") and "unused spare flip-flops" in line]
    except OSError as error:
        stop(f"cannot read the spare-cell map: {error}")
    header = re.fullmatch(r"# unused spare flip-flops: (\d+)", counts[0]) if len(counts) == 1 else None
    if header is None:
        stop(f"{spare_map} has no single line '# unused spare flip-flops: N'")
    skipped = [name for name in spare_flops if name not in on_chain and unused_spare(name)]
    if len(skipped) != int(header.group(1)):
        stop(f"{len(skipped)} spare flops skipped as unused, the map counts {header.group(1)}")
    off_chain = sorted(name for name, (cell, _) in instances.items()
                       if cell.startswith("sg13g2_sdfrbpq") and name not in on_chain and name not in skipped)
    if off_chain:
        stop(f"{len(off_chain)} scan flops on no chain and not unused spares, {off_chain[0]} first")

# ---------------------------------------------------------------- cones
gates = sorted({flop["gate"] for flop in flops if flop["gate"]})
gate_number = {name: number for number, name in enumerate(gates)}
flop_number = {flop["name"]: number for number, flop in enumerate(flops)}
other = {"clk": "pclk", "pclk": "clk"}
sources = set()
for flop in flops:
    pins = instances[flop["name"]][1]
    registers, flop["direct"], flop["bypassed"] = cone(pins["D"][0])
    flop["macro"] = bool(flop["direct"])
    flop["crossing"] = 0
    if any(domain.get(register) == other[flop["clock"]] for register in registers):
        flop["crossing"] = 1 if flop["clock"] == "pclk" else 2
    # A first synchronizer stage, ungated and fed straight from a register of
    # the other domain, gets the complement of that register's bit loaded
    flop["source"] = -1
    flop["invert"] = 0
    source, inverted, _ = walk(pins["D"][0])
    if flop["crossing"] and flop["gate"] is None and source in flop_number and domain[source] == other[flop["clock"]]:
        flop["source"] = flop_number[source]
        flop["invert"] = inverted
        sources.add(source)
for flop in flops:
    if flop["source"] >= 0 and flop["name"] in sources:
        stop(f"{flop['name']} is both the source and the target of a forced crossing")

# ---------------------------------------------------------------- outputs
with open(f"{work}/cells.txt", "w") as table:
    table.write(f"cells {len(flops)} gates {len(gates)}\n")
    for number, name in enumerate(gates):
        _, direct, _ = cone(instances[name][1]["GATE"][0])
        table.write(f"gate {number} {int(bool(direct))} {name.lstrip(chr(92))}\n")
    for number, flop in enumerate(flops):
        gate = gate_number[flop["gate"]] if flop["gate"] else -1
        table.write(f"flop {number} {flop['chain']} {flop['position']} {gate} {int(flop['macro'])} "
                    f"{flop['crossing']} {flop['source']} {flop['invert']} {flop['name'].lstrip(chr(92))}\n")
    table.write(f"ports {len(ports)}\n")
    for number, port in enumerate(ports):
        table.write(f"port {number} {port['bits']} {len(port['nets'])} {port['macro'].lstrip(chr(92))} {port['pin'][0]}\n")
    reach = [(number, port, 1) for number, flop in enumerate(flops) for port in sorted(flop["bypassed"])]
    reach += [(number, port, 0) for number, flop in enumerate(flops) for port in sorted(flop["direct"])]
    table.write(f"reaches {len(reach)}\n")
    for number, port, through in sorted(reach):
        table.write(f"reach {number} {port} {through}\n")

with open(f"{work}/read_ports.txt", "w") as listing:
    for number, port in enumerate(ports):
        listing.write(f"port {number} {port['macro'].lstrip(chr(92))} {port['pin'][0]}: "
                      f"{len(port['nets'])} of {port['bits']} bits bypassed\n")
        for flop in flops:
            for ports_reached, how in ((flop["bypassed"], "bypass"), (flop["direct"], "direct")):
                if number in ports_reached:
                    listing.write(f"    {how:6s}  chain {flop['chain']:2d}  {flop['name'].lstrip(chr(92))}\n")


def reference(name, pin):
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


with open(f"{work}/capture_refs.svh", "w") as refs:
    for number, flop in enumerate(flops):
        refs.write(f"assign cell_d[{number}] = {reference(flop['name'], 'D')};\n")
        refs.write(f"assign cell_q[{number}] = {reference(flop['name'], 'Q')};\n")
    for number, name in enumerate(gates):
        refs.write(f"assign gate_open[{number}] = {reference(name, 'GATE')} | {reference(name, 'SCE')};\n")
    for action, statement in (("poison", "force {} = 1'bx;"), ("restore", "release {};")):
        refs.write(f"\ntask automatic {action}_bypass(input int port);\n  case (port)\n")
        for number, port in enumerate(ports):
            if port["nets"]:
                refs.write(f"    {number}: begin\n")
                for net in port["nets"]:
                    target = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
                    refs.write(f"      {statement.format(target)}\n")
                refs.write("    end\n")
        refs.write("    default: ;\n  endcase\nendtask\n")
    if skipped:
        refs.write("\n// Unused spare flops hold their reset, so Q stays 0\n")
        refs.write("int spare_samples = 0;\nint spare_errors = 0;\n\n")
        refs.write("task automatic check_spare(input string name, input logic q);\n"
                   "  if (q !== 1'b0) begin\n"
                   "    if (spare_errors < 10) begin\n"
                   "      $display(\"spare flop %s: Q is %b at %0t\", name, q, $time);\n"
                   "    end\n"
                   "    spare_errors++;\n"
                   "  end\n"
                   "endtask\n\n")
        refs.write("always @(negedge clk) begin\n  if (rst_n === 1'b1) begin\n    spare_samples++;\n")
        for name in skipped:
            refs.write(f"    check_spare(\"{name}\", {reference(name, 'Q')});\n")
        refs.write("  end\nend\n\n")
        refs.write(f"final begin\n  $display(\"spare flops: {len(skipped)} skipped, Q sampled at %0d falling clk edges, "
                   f"%0d samples not 0, %s\", spare_samples, spare_errors, "
                   f"spare_samples > 0 && spare_errors == 0 ? \"PASS\" : \"FAIL\");\nend\n")

with open(f"{work}/spares.txt", "w") as listing:
    for name in skipped:
        listing.write(f"{name}\n")

forced = sum(1 for flop in flops if flop["source"] >= 0)
print(f"capture table: {len(flops)} flops in {len(chains)} chains, {len(gates)} clock gates, "
      f"{sum(flop['macro'] for flop in flops)} flops with a macro in their D cone, "
      f"{sum(1 for flop in flops if flop['crossing'])} crossing flops, {forced} of them loaded to change")
print(f"capture table: {len(ports)} macro read ports, {sum(1 for port in ports if port['nets'])} with a bypass, "
      f"{sum(len(port['nets']) for port in ports)} bypass multiplexers, "
      f"{sum(1 for flop in flops if flop['bypassed'])} flops downstream of a bypass")
if spare_map:
    print(f"capture table: {len(spare_flops)} spare flops, {len(skipped)} skipped as unused, "
          f"map {spare_map} counts {len(skipped)}")
EOF

# ---------------------------------------------------------------- file list
cat > "$work/files.f" <<EOF
+define+FUNCTIONAL
+incdir+$work
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$netlist
$here/tests/capture/capture_tb.sv
EOF
while read -r file; do
    case $file in
        +*) ;;
        *) [ -s "$file" ] || fail "missing $file" ;;
    esac
done < "$work/files.f"

# ---------------------------------------------------------------- run
seed=${CAPTURE_SEED:-1}
start=$(date +%s)
# shellcheck disable=SC2086
$CAPTURE_SIM_CMD -f "$work/files.f" +cells="$work/cells.txt" +seed="$seed" +patterns="$patterns" +bypass="$bypass" \
    ${idcode:+"+idcode=$idcode"} +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
echo "scan capture: simulation ended with status $status after $(( $(date +%s) - start )) s, log $work/sim.log"
printed=$(sed -n 's/^clk period \([0-9.]*\) ns.*/\1/p' "$work/sim.log" | sort -u)
echo "scan capture: clk period $(echo $printed) ns as the bench printed it, $period ns in $description"
grep -m 1 'IDCODE reads' "$work/sim.log"
grep '^pattern [0-9]*: ' "$work/sim.log" | head -100
sed -n '/^read port /,/^CAPTURE /p' "$work/sim.log" | grep -v '^excluded '
grep -E '^(load error|disturbed|unknown|mismatch|forced crossing|outside the traced)[ :]' "$work/sim.log" | head -60
grep -E '^crossing (clk|pclk) ' "$work/sim.log" | head -40
grep '^excluded ' "$work/sim.log" > "$work/excluded.txt"
echo "scan capture: $(wc -l < "$work/excluded.txt") excluded flops listed in $work/excluded.txt," \
     "flops downstream of each read port in $work/read_ports.txt"
skipped=$(wc -l < "$work/spares.txt")
if [ -n "$spares" ]; then
    echo "scan capture: $skipped unused spare flops skipped, listed in $work/spares.txt"
    grep -E '^spare flop' "$work/sim.log" | head -12
fi

[ -n "$printed" ] && [ "$(echo "$printed" | wc -l)" -eq 1 ] || fail "the bench printed clk period '$(echo $printed)'"
awk -v printed="$printed" -v period="$period" \
    'BEGIN { error = (printed - period) * 1000; exit !(error <= 1.0001 && error >= -1.0001) }' \
    || fail "the bench ran at clk period $printed ns, $description gives $period ns"
if result=$(grep '^CAPTURE FAIL: ' "$work/sim.log"); then
    fail "${result#CAPTURE FAIL: }"
fi
[ $status -eq 0 ] || fail "the simulator exited with status $status, log $work/sim.log"
result=$(grep '^CAPTURE PASS: ' "$work/sim.log") || fail "no pass line in $work/sim.log"
if [ "$skipped" -gt 0 ]; then
    grep -q '^spare flops: .*, PASS$' "$work/sim.log" || fail "a spare flop's Q was not 0 after reset, or went unchecked, log $work/sim.log"
    result="$result, $skipped unused spare flops skipped"
fi
echo "SCAN CAPTURE: PASS ${result#CAPTURE PASS: }"
