#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh  Sign-off of the final layout and the project's own checks
# ============================================================================
set -uo pipefail

build=${BUILD_DIR:-build/sdu}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "==== $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: PASS in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name: FAIL in $(( $(date +%s) - start )) s"
    fi
}

# Only SIGNOFF PASS signs off. The sign-off run records its figures in
# runs/signoff.csv; the release run (SIGNOFF_RUN=release) takes every check
# and the release bars with nothing open, and compares its figures with that
# record. The power run of the second load takes its own groups.
signoff_step() {
    local out=$1
    local verdict=$2
    shift 2
    signoff run signoff/sdu.toml --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF ($verdict) "
}

mkdir -p build/signoff

# ---------------------------------------------------------------- sign-off command
if [ "${SIGNOFF_RUN:-record}" = release ]; then
    step signoff-release signoff_step build/signoff/sdu PASS --release
else
    step signoff signoff_step build/signoff/sdu PASS --record
fi
step signoff-mbist-load signoff_step build/signoff/sdu-mbist "PASS|PARTIAL" -D load=mbist --only power,ir

# ---------------------------------------------------------------- own checks
final="SCAN_DEF=$build/6_final.def SCAN_NETLIST=$build/6_final.v SCAN_CHAINS=$build/sdu.scan_chains SCAN_DIR=$build/scan_final"
step scan-chains make scan-check $final SCAN_TOLERANCE=20
step scan-shift make scan-sim $final
step scan-capture make scan-capture $final CAPTURE_DIR=$build/capture_final
step timing-model make model-check
step reset-x make reset-x RESET_NETLIST=$build/6_final.v
step bench-random-state make bench-random-state
step floorplan make ci-flow
step topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $build/6_final.gds

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
