#!/bin/sh
# ============================================================================
# period_cases.sh  Bench runs at the described and at a wrong clk period
# ============================================================================

set -u

usage="usage: $0 DESIGN NETLIST CHAIN_DESCRIPTION IDCODE WORK_FOLDER [SPARE_MAP]"
[ $# -ge 5 ] && [ $# -le 6 ] || { echo "$usage"; exit 2; }
absolute() {
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}
here=$(cd "$(dirname "$0")/../.." && pwd)
for file in "$1" "$2" "$3" ${6:+"$6"}; do
    [ -s "$file" ] || { echo "no file $file"; exit 2; }
done
design=$(absolute "$1")
netlist=$(absolute "$2")
chains=$(absolute "$3")
idcode=$4
mkdir -p "$5" || exit 2
work=$(cd "$5" && pwd)
spares=${6:+$(absolute "$6")}

# ---------------------------------------------------------------- periods
# The wrong period is that of releases 1.0 to 1.3, which a run of the
# description must not pass with
clk_period() {
    python3 -c 'import json, sys
periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print("%.3f" % periods[0])' "$1"
}
right=$(clk_period "$design") || { echo "cannot read the clk period of $design"; exit 2; }
wrong=$(clk_period "$here/design.json") || { echo "cannot read the clk period of design.json"; exit 2; }
[ "$right" != "$wrong" ] || { echo "$design has the clk period of design.json, $wrong ns"; exit 2; }
echo "period cases: $design at $right ns, runs forced to $wrong ns"

# ---------------------------------------------------------------- cases
passed=0
failed=0

# expect pass|fail LABEL PATTERN MAKE_ARGUMENTS...: one make run, which must
# end as expected and print a line that matches PATTERN
expect() {
    want=$1
    label=$2
    pattern=$3
    shift 3
    start=$(date +%s)
    (cd "$here" && make -s "$@") > "$work/$label.log" 2>&1
    status=$?
    case $want in
        pass) [ $status -eq 0 ] ;;
        fail) [ $status -ne 0 ] ;;
    esac && grep -qE "$pattern" "$work/$label.log"
    if [ $? -eq 0 ]; then
        passed=$((passed + 1))
        verdict=ok
    else
        failed=$((failed + 1))
        verdict=WRONG
    fi
    echo "$verdict  expected $want  $label  ($(( $(date +%s) - start )) s)"
    grep -E "$pattern" "$work/$label.log" | head -1 | sed 's/^/      /'
    grep -E '(FAIL|PASS)' "$work/$label.log" | grep -vE "$pattern" | tail -2 | sed 's/^/      /'
}

random="bench-random-state BENCH_DESIGN=$design BENCH_RANDOM_RUNS=rst_min BENCH_RANDOM_SEEDS=1"
expect pass random_state "^PASS rst_min start state 1 .*, clk period $right ns$" \
    $random BENCH_RANDOM_DIR="$work/random_state"
expect fail random_state_wrong "the bench ran at clk period $wrong ns" \
    $random BENCH_RANDOM_DIR="$work/random_state_wrong" BENCH_PLUSARGS=+period_ns=$wrong

expect pass reset_x "clk period $right ns as the bench printed it" \
    reset-x-rtl RESET_DESIGN="$design" BUILD_DIR="$work/reset"
expect fail reset_x_wrong "the bench ran at clk period $wrong ns" \
    reset-x-rtl RESET_DESIGN="$design" BUILD_DIR="$work/reset_wrong" RESET_PLUSARGS=+period_ns=$wrong

scan="SCAN_NETLIST=$netlist SCAN_CHAINS=$chains SCAN_IDCODE=$idcode SCAN_DESIGN=$design SCAN_THREADS=1"
expect pass scan_shift "clk period $right ns as the bench printed it" \
    scan-sim $scan SCAN_SIM_DIR="$work/scan_shift"
expect fail scan_shift_wrong "the bench ran at clk period $wrong ns" \
    scan-sim $scan SCAN_SIM_DIR="$work/scan_shift_wrong" SCAN_PLUSARGS=+period_ns=$wrong

# A tester that clocks 10 ns after the scan-mode write, before the TAP
# reaches Run-Test/Idle
expect fail scan_entry_early "SCAN SHIFT FAIL: scan clocks 10.000 ns after scan mode" \
    scan-sim $scan SCAN_SIM_DIR="$work/scan_entry_early" SCAN_PLUSARGS=+early_clock_ns=10

capture="scan-capture $scan CAPTURE_BYPASS=1 SCAN_SPARES=$spares CAPTURE_PATTERNS=${CAPTURE_PATTERNS:-64}"
expect pass scan_capture "clk period $right ns as the bench printed it" \
    $capture CAPTURE_DIR="$work/scan_capture"
expect fail scan_capture_wrong "the bench ran at clk period $wrong ns" \
    $capture CAPTURE_DIR="$work/scan_capture_wrong" CAPTURE_PLUSARGS=+period_ns=$wrong

echo "period cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
