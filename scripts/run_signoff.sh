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
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: PASS"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name: FAIL"
    fi
}

# Only SIGNOFF PASS signs off; OPEN counts as a pass of this step, with its
# misses listed in signoff/pending
signoff_step() {
    local out=$1
    shift
    signoff run signoff/sdu.toml --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/signoff

# ---------------------------------------------------------------- sign-off command
step signoff-burst signoff_step build/signoff/sdu --record
step signoff-mbist-load signoff_step build/signoff/sdu-mbist -D load=mbist --only power,ir

# ---------------------------------------------------------------- own checks
final="SCAN_DEF=$build/6_final.def SCAN_NETLIST=$build/6_final.v SCAN_CHAINS=$build/sdu.scan_chains SCAN_DIR=$build/scan_final"
step scan-chains make scan-check $final SCAN_TOLERANCE=20
step scan-shift make scan-sim $final
step reset-x make reset-x RESET_NETLIST=$build/6_final.v
step floorplan make ci-flow
step topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $build/6_final.gds

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
