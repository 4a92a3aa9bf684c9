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

# The same, for a run started in the background with signoff_start
signoff_start() {
    local config=$1
    local out=$2
    shift 2
    rm -f "$out.status"
    ( signoff run "$config" --out "$out" "$@" > "$out.txt" 2>&1; echo $? > "$out.status" ) &
}

signoff_verdict() {
    local out=$1
    cat "$out.txt"
    [ -f "$out.status" ] && [ "$(cat "$out.status")" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# ---------------------------------------------------------------- tools present
step tools sh -c 'for tool in signoff make python3 verilator openroad klayout; do command -v $tool >/dev/null || { echo "missing: $tool"; exit 1; }; done'

# ---------------------------------------------------------------- RTL and bench
# The RTL checks of release 1.0 and of ECO 1's patched RTL run in the
# background while the flow runs
step eco1-sources make eco1-src
signoff_start signoff/sdu.toml build/signoff/ci-function --only lock,design,bench,coverage,mutants
rtl_function=$!
signoff_start signoff/sdu_eco1.toml build/signoff/ci-eco1-function --only design,bench,coverage,mutants
eco1_function=$!
step bench-random-state make bench-random-state

# The 150 MHz grade's RTL checks, and its synthesis through placement with
# the constraint and floorplan checks, the equivalence of its placed
# netlist and the mode register faults, in the background beside the
# other layouts
step grade-sources make sdu150-src
signoff_start signoff/sdu_150.toml build/signoff/ci-grade-function --only design,bench,coverage,mutants
grade_function=$!
( ( make sdu150-floorplan && make sdu150-equiv && make sdu150-sdc-faults ) > build/signoff/ci-grade-flow.log 2>&1
  echo $? > build/signoff/ci-grade-flow.status ) &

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
wait $rtl_function
step signoff-function signoff_verdict build/signoff/ci-function
wait $eco1_function
step eco1-function signoff_verdict build/signoff/ci-eco1-function
step eco1-equivalence make eco1-equiv

# The ECO on release 1.0's routed database, its frozen figures, its
# equivalence with the reference netlist and its capture test. ECO 2 is laid
# out on it in the background meanwhile.
step eco1-layout make views eco1
( make eco2 > build/signoff/ci-eco2-layout.log 2>&1; echo $? > build/signoff/ci-eco2-layout.status ) &
eco2_layout=$!
signoff_start signoff/sdu_eco1.toml build/signoff/ci-eco1-layout --only frozen,equiv
eco="SCAN_DEF=build/sdu_eco1/6_final.def SCAN_NETLIST=build/sdu_eco1/6_final.v SCAN_CHAINS=build/sdu_eco1/sdu.scan_chains SCAN_DIR=build/sdu_eco1/scan"
step eco1-scan-capture make scan-capture $eco CAPTURE_DIR=build/sdu_eco1/capture CAPTURE_BYPASS=1
step eco1-views python3 scripts/compare_views.py --release build/sdu/views --eco build/sdu_eco1/views

# ---------------------------------------------------------------- ECO 2
# Spare cells on release 1.1's routed database: the stage's own checks, the
# spare-cell check and its faults, the chains with the spare flip-flops
# skipped by structure, the capture test and the views. Its frozen and
# equivalence checks run beside ECO 1's.
wait $eco2_layout
step eco2-layout sh -c 'tail -3 build/signoff/ci-eco2-layout.log; [ "$(cat build/signoff/ci-eco2-layout.status)" -eq 0 ]'
( make eco3 > build/signoff/ci-eco3-layout.log 2>&1; echo $? > build/signoff/ci-eco3-layout.status ) &
eco3_layout=$!
signoff_start signoff/sdu_eco2.toml build/signoff/ci-eco2-layout --only frozen,equiv
eco2="SCAN_DEF=build/sdu_eco2/6_final.def SCAN_NETLIST=build/sdu_eco2/6_final.v SCAN_CHAINS=build/sdu_eco2/sdu.scan_chains SCAN_DIR=build/sdu_eco2/scan SCAN_SPARES=build/sdu_eco2/views/sdu.spares"
step eco2-spare-cells make spare-check
step eco2-spare-check-faults make spare-check-test
step eco2-scan-chains make scan-check $eco2 SCAN_TOLERANCE=20
step eco2-scan-shift make scan-sim $eco2
step eco2-scan-capture make scan-capture $eco2 CAPTURE_DIR=build/sdu_eco2/capture CAPTURE_BYPASS=1
step eco2-views python3 scripts/compare_views.py --release build/sdu_eco1/views --eco build/sdu_eco2/views

# ---------------------------------------------------------------- ECO 3
# IDCODE version 0x2 from spare cells of release 1.2, in metal only: the
# stage, its frozen and equivalence checks beside ECO 1's and ECO 2's, the
# spare-cell check of 1.3, the chains, the IDCODE read with its expected
# and wrong values and with a version tie moved, and the views. Its capture
# test runs in make signoff.
wait $eco3_layout
step eco3-layout sh -c 'tail -3 build/signoff/ci-eco3-layout.log; [ "$(cat build/signoff/ci-eco3-layout.status)" -eq 0 ]'
signoff_start signoff/sdu_eco3.toml build/signoff/ci-eco3-layout --only frozen,equiv
eco3="SCAN_DEF=build/sdu_eco3/6_final.def SCAN_NETLIST=build/sdu_eco3/6_final.v SCAN_CHAINS=build/sdu_eco3/sdu.scan_chains SCAN_DIR=build/sdu_eco3/scan SCAN_SPARES=build/sdu_eco3/views/sdu.spares SCAN_IDCODE=0x2534_9001"
step eco3-spare-cells make eco3-spare-check
step eco3-scan-chains make scan-check $eco3 SCAN_TOLERANCE=20
step eco3-idcode sh tests/idcode/idcode_cases.sh build/sdu_eco3/6_final.v build/sdu_eco3/sdu.scan_chains
step eco3-views python3 scripts/compare_views.py --release build/sdu_eco2/views --eco build/sdu_eco3/views
wait
step eco1-frozen signoff_verdict build/signoff/ci-eco1-layout

# ---------------------------------------------------------------- 150 MHz grade
step grade-flow sh -c 'grep -E "^(PASS|FAIL)|done in|equivalen|sdc fault" build/signoff/ci-grade-flow.log | tail -20; [ "$(cat build/signoff/ci-grade-flow.status)" -eq 0 ]'
step grade-random-state make sdu150-bench-random-state
step grade-reset-x-rtl make sdu150-reset-x-rtl
step grade-signoff-early signoff_step signoff/sdu_150.toml build/signoff/ci-grade-early --early build/sdu_150/3_place.def
step grade-function signoff_verdict build/signoff/ci-grade-function
step eco2-frozen signoff_verdict build/signoff/ci-eco2-layout
step eco3-frozen signoff_verdict build/signoff/ci-eco3-layout

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
