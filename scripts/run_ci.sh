#!/usr/bin/env bash
# ============================================================================
# run_ci.sh  Landing checks with a pass and fail tally
# ============================================================================
set -uo pipefail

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

# Sign-off verdicts other than PASS, OPEN or PARTIAL fail the step
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# ---------------------------------------------------------------- tools present
step tools sh -c 'for tool in signoff make python3 verilator openroad klayout; do command -v $tool >/dev/null || { echo "missing: $tool"; exit 1; }; done'

# ---------------------------------------------------------------- RTL and bench
step signoff-function signoff_step signoff/sdu.toml build/signoff/ci-function --only lock,design,bench,coverage,mutants
step bench-random-state make bench-random-state

# ---------------------------------------------------------------- flow
step flow make ci-flow
step equivalence make equiv
placed="SCAN_DEF=build/sdu/3_place.def SCAN_NETLIST=build/sdu/3_place.v SCAN_CHAINS=build/sdu/sdu.scan_chains SCAN_DIR=build/sdu/scan"
step scan-chains make scan-check $placed
step scan-shift make scan-sim $placed
step scan-capture make scan-capture $placed CAPTURE_DIR=build/sdu/capture_placed
step reset-x-rtl make reset-x-rtl
step reset-x-placed make reset-x
step signoff-early signoff_step signoff/sdu.toml build/signoff/ci-early --early build/sdu/3_place.def

# ---------------------------------------------------------------- ECO 1
# The patched RTL and bench, and the wrappers against release 1.0
step eco1-sources make eco1-src
step eco1-function signoff_step signoff/sdu_eco1.toml build/signoff/ci-eco1-function --only design,bench,coverage,mutants
step eco1-equivalence make eco1-equiv

# The ECO on release 1.0's routed database, its frozen figures, its
# equivalence with the reference netlist and its capture test
step eco1-layout make views eco1
step eco1-frozen signoff_step signoff/sdu_eco1.toml build/signoff/ci-eco1-layout --only frozen,equiv
eco="SCAN_DEF=build/sdu_eco1/6_final.def SCAN_NETLIST=build/sdu_eco1/6_final.v SCAN_CHAINS=build/sdu_eco1/sdu.scan_chains SCAN_DIR=build/sdu_eco1/scan"
step eco1-scan-capture make scan-capture $eco CAPTURE_DIR=build/sdu_eco1/capture CAPTURE_BYPASS=1
step eco1-views python3 scripts/compare_views.py --release build/sdu/views --eco build/sdu_eco1/views

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
