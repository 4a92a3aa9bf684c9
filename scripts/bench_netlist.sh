#!/bin/sh
# ============================================================================
# bench_netlist.sh  Top-level testbench runs on a final netlist
# ============================================================================

set -u

fail() {
    echo "bench netlist: FAIL $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: $0 NETLIST WORK_FOLDER"
netlist=$1
work=$2
here=$(cd "$(dirname "$0")/.." && pwd)

# BENCH_NETLIST_CMD is the simulator's command line up to its file list,
# which must exit non-zero on an error. BENCH_DESIGN names the design
# description whose bench files and runs are taken.
[ -n "${BENCH_NETLIST_CMD:-}" ] || fail "BENCH_NETLIST_CMD names no simulator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "no netlist $netlist"
description=$here/${BENCH_DESIGN:-design.json}
runs=${BENCH_NETLIST_RUNS:-tap_regs}
mkdir -p "$work" || fail "cannot make $work"

# ---------------------------------------------------------------- file list
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$description") || fail "cannot read the bench files of $description"
{
    echo "+define+FUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$netlist"
    for file in $bench; do
        case $file in
            /*) echo "$file" ;;
            *) echo "$here/$file" ;;
        esac
    done
} > "$work/files.f"
while read -r file; do
    case $file in
        +*) ;;
        *) [ -s "$file" ] || fail "missing $file" ;;
    esac
done < "$work/files.f"

# ---------------------------------------------------------------- runs
# Each run takes its plusargs from the description and the first clock's
# period
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$description") || fail "cannot read the clock period of $description"
passed=0
failed=0
for run in $runs; do
    plusargs=$(python3 -c 'import json, sys
for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if ("+test=" + sys.argv[2]) in line.split():
        print(line)
        break' "$description" "$run")
    log=$work/$run.log
    if [ -z "$plusargs" ]; then
        echo "FAIL $run: no such run in $description"
        failed=$((failed + 1))
        continue
    fi
    start=$(date +%s)
    # shellcheck disable=SC2086
    $BENCH_NETLIST_CMD -f "$work/files.f" $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "PASS $run ($plusargs) in $seconds s"
        passed=$((passed + 1))
    else
        reason=$(grep -E '^\[[0-9.]+ ns\]' "$log" | head -1)
        echo "FAIL $run ($plusargs) in $seconds s: ${reason:-exit status $status}, log $log"
        failed=$((failed + 1))
    fi
done

echo "bench netlist: $passed passed, $failed failed on $netlist"
[ $((passed + failed)) -gt 0 ] || fail "no run was made"
[ $failed -eq 0 ]
