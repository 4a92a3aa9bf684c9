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

# shellcheck disable=SC2086
$RESET_SIM_CMD -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^RESET X' "$work/sim.log" | head -20
[ $status -eq 0 ] || fail "the simulator exited with status $status, log $work/sim.log"
grep -q '^RESET X PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "reset x: PASS"
