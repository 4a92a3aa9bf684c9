#!/bin/sh
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation through every chain
# ============================================================================

set -u

fail() {
    echo "scan shift: FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 NETLIST CHAIN_DESCRIPTION WORK_FOLDER"
netlist=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")/.." && pwd)

# SCAN_SIM_CMD is the simulator's command line up to its file list, which
# must exit non-zero on an error
[ -n "${SCAN_SIM_CMD:-}" ] || fail "SCAN_SIM_CMD names no simulator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain description $chains"
mkdir -p "$work" || fail "cannot make $work"

# SCAN_IDCODE is the layout's IDCODE in hexadecimal (0x2534_9001), where it
# is not the bench's own default
idcode=$(echo "${SCAN_IDCODE:-}" | sed 's/^0[xX]//; s/_//g')
case $idcode in
    '') ;;
    *[!0-9a-fA-F]*) fail "SCAN_IDCODE is '$SCAN_IDCODE', not a hexadecimal value" ;;
    ?????????*) fail "SCAN_IDCODE is '$SCAN_IDCODE', wider than 32 bits" ;;
esac

# ---------------------------------------------------------------- clock period
# SCAN_DESIGN is the design description whose clk period runs the resets and
# the TAP sequence ahead of the shift; the bench must print it back within 1 ps
description=${SCAN_DESIGN:-design.json}
case $description in
    /*) ;;
    *) description=$here/$description ;;
esac
period=$(python3 -c 'import json, sys
periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print(float(periods[0]))' "$description") || fail "cannot read the clk period of $description"

# ---------------------------------------------------------------- chain lengths
awk '$1 == "chain" { printf "%x\n", $6 }' "$chains" > "$work/lengths.hex"
count=$(wc -l < "$work/lengths.hex")
[ "$count" -eq 16 ] || fail "$chains describes $count chains, not 16"

# ---------------------------------------------------------------- file list
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$work/files.f" <<EOF
+define+FUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$netlist
$here/tests/scan/scan_shift_tb.sv
EOF
while read -r file; do
    case $file in
        +*) ;;
        *) [ -s "$file" ] || fail "missing $file" ;;
    esac
done < "$work/files.f"

# ---------------------------------------------------------------- run
seed=${SCAN_SEED:-1}
start=$(date +%s)
# shellcheck disable=SC2086
$SCAN_SIM_CMD -f "$work/files.f" +lengths="$work/lengths.hex" +seed="$seed" ${idcode:+"+idcode=$idcode"} \
    +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
echo "scan shift: simulation ended with status $status after $(( $(date +%s) - start )) s, log $work/sim.log"
printed=$(sed -n 's/^clk period \([0-9.]*\) ns.*/\1/p' "$work/sim.log" | sort -u)
echo "scan shift: clk period $(echo $printed) ns as the bench printed it, $period ns in $description"
grep -m 1 'IDCODE reads' "$work/sim.log"
grep -m 1 '^scan entry: ' "$work/sim.log"
sed -n '/^chain  length/,/^SCAN SHIFT/p' "$work/sim.log"
grep -E '^chain [0-9]+: ' "$work/sim.log" | head -20

[ -n "$printed" ] && [ "$(echo "$printed" | wc -l)" -eq 1 ] || fail "the bench printed clk period '$(echo $printed)'"
awk -v printed="$printed" -v period="$period" \
    'BEGIN { error = (printed - period) * 1000; exit !(error <= 1.0001 && error >= -1.0001) }' \
    || fail "the bench ran at clk period $printed ns, $description gives $period ns"
[ $status -eq 0 ] || fail "the simulator exited with status $status"
grep -q '^SCAN SHIFT PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "scan shift: PASS"
