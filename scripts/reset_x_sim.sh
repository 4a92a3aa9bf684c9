#!/bin/sh
# ============================================================================
# reset_x_sim.sh  Four-state simulation of the outputs after reset
# ============================================================================

set -u

fail() {
    echo "reset x: FAIL $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: $0 WORK_FOLDER DESIGN_FILE..."
work=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)

# RESET_SIM_CMD is the simulator's four-state command line up to its file
# list, which must exit non-zero on an error
[ -n "${RESET_SIM_CMD:-}" ] || fail "RESET_SIM_CMD names no simulator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$work" || fail "cannot make $work"

# ---------------------------------------------------------------- clock period
# RESET_DESIGN is the design description that gives the clk period; the
# bench must print it back within 1 ps
description=${RESET_DESIGN:-design.json}
case $description in
    /*) ;;
    *) description=$here/$description ;;
esac
period=$(python3 -c 'import json, sys
periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print(float(periods[0]))' "$description") || fail "cannot read the clk period of $description"

# ---------------------------------------------------------------- file list
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
    echo "+define+FUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    for file in "$@"; do
        echo "$file"
    done
    echo "$here/tests/reset/reset_x_tb.sv"
} > "$work/files.f"
while read -r file; do
    case $file in
        +*) ;;
        *) [ -s "$file" ] || fail "missing $file" ;;
    esac
done < "$work/files.f"

# ---------------------------------------------------------------- run
# shellcheck disable=SC2086
$RESET_SIM_CMD -f "$work/files.f" +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
printed=$(sed -n 's/^clk period \([0-9.]*\) ns$/\1/p' "$work/sim.log" | sort -u)
echo "reset x: clk period $(echo $printed) ns as the bench printed it, $period ns in $description"
grep -E '^RESET X' "$work/sim.log" | head -20
[ -n "$printed" ] && [ "$(echo "$printed" | wc -l)" -eq 1 ] || fail "the bench printed clk period '$(echo $printed)'"
awk -v printed="$printed" -v period="$period" \
    'BEGIN { error = (printed - period) * 1000; exit !(error <= 1.0001 && error >= -1.0001) }' \
    || fail "the bench ran at clk period $printed ns, $description gives $period ns"
[ $status -eq 0 ] || fail "the simulator exited with status $status, log $work/sim.log"
grep -q '^RESET X PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "reset x: PASS"
