#!/usr/bin/env bash
# ============================================================================
# run_ci.sh  Landing checks with a pass and fail tally
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=""
ci_start=$(date +%s)

# Seconds since CI began, for the table of steps in the run records
elapsed() {
    echo $(( $(date +%s) - ci_start ))
}

step() {
    local name=$1
    shift
    echo "==== $name"
    local start=$(elapsed)
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: PASS in $(( $(elapsed) - start )) s, from $start to $(elapsed) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name: FAIL in $(( $(elapsed) - start )) s, from $start to $(elapsed) s"
    fi
}

# A job in the background: its output in OUT.log, and its exit status with
# its start and end in OUT.status, which its step prints
background() {
    local out=$1
    shift
    rm -f "$out.status"
    ( local start=$(elapsed); "$@" > "$out.log" 2>&1; echo "$? $start $(elapsed)" > "$out.status" ) &
}

background_passed() {
    local out=$1
    local job_status job_start job_end
    [ -f "$out.status" ] || return 1
    read -r job_status job_start job_end < "$out.status"
    echo "==== background $(basename "$out"): from $job_start to $job_end s"
    [ "$job_status" -eq 0 ]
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
    background "$out" signoff run "$config" --out "$out" "$@"
}

signoff_verdict() {
    local out=$1
    cat "$out.log"
    background_passed "$out" && tail -1 "$out.log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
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
background build/signoff/ci-grade-flow sh -c 'make sdu150-floorplan && make sdu150-equiv && make sdu150-sdc-faults'
grade_flow=$!

# The compact outline's RTL checks, and its synthesis through placement with
# the constraint, floorplan and pin checks and the equivalence of its placed
# netlist
step compact-sources make compact-src
signoff_start signoff/sdu_compact.toml build/signoff/ci-compact-function --only design,bench,coverage,mutants
compact_function=$!
background build/signoff/ci-compact-flow sh -c 'make compact-floorplan && make compact-pins-placed && make compact-equiv'
compact_flow=$!

# The low-power revision's RTL checks, and its synthesis through placement
# with the constraint, floorplan and pin checks and the equivalence of its
# placed netlist
step lp-sources make lp-src
signoff_start signoff/sdu_lp.toml build/signoff/ci-lp-function --only design,bench,coverage,mutants
lp_function=$!
background build/signoff/ci-lp-flow sh -c 'make lp-floorplan && make lp-pins-placed && make lp-equiv'
lp_flow=$!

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
# The patched RTL and bench, and the wrappers against release 1.0. The
# routed releases 1.0 to 1.3 and their checks run in make signoff.
wait $rtl_function
step signoff-function signoff_verdict build/signoff/ci-function
wait $eco1_function
step eco1-function signoff_verdict build/signoff/ci-eco1-function
step eco1-equivalence make eco1-equiv

# ---------------------------------------------------------------- 150 MHz grade
wait $grade_flow
step grade-flow sh -c 'grep -E "^(PASS|FAIL)|done in|equivalen|sdc fault" build/signoff/ci-grade-flow.log | tail -20'
step grade-flow-status background_passed build/signoff/ci-grade-flow
step grade-random-state make sdu150-bench-random-state
step grade-reset-x-rtl make sdu150-reset-x-rtl
step grade-signoff-early signoff_step signoff/sdu_150.toml build/signoff/ci-grade-early --early build/sdu_150/3_place.def
wait $grade_function
step grade-function signoff_verdict build/signoff/ci-grade-function

# ---------------------------------------------------------------- compact outline
wait $compact_flow
step compact-flow sh -c 'grep -E "^(PASS|FAIL)|done in|equivalen|pin positions" build/signoff/ci-compact-flow.log | tail -60'
step compact-flow-status background_passed build/signoff/ci-compact-flow
step compact-random-state make compact-bench-random-state
step compact-reset-x-rtl make compact-reset-x-rtl
step compact-signoff-early signoff_step signoff/sdu_compact.toml build/signoff/ci-compact-early --early build/sdu_compact/3_place.def
wait $compact_function
step compact-function signoff_verdict build/signoff/ci-compact-function

# ---------------------------------------------------------------- RTL mends
# The directed tests of the four mends on both levels that carry them, on
# release 3.0's RTL, where each must fail, and the runner's fault cases
step mends make mends
step grade-mends make mends MENDS_DESIGN=eco/sdu_150/design.json
step mends-before make mends-before
step mends-faults make mends-faults

# ---------------------------------------------------------------- low-power revision
# Release 3.0's RTL with the mends and release 3.2's in lock step, and its
# planted read-path fault
step lp-lockstep make lockstep
step lp-lockstep-faults make lockstep-faults
wait $lp_flow
step lp-flow sh -c 'grep -E "^(PASS|FAIL)|done in|equivalen|pin positions" build/signoff/ci-lp-flow.log | tail -60'
step lp-flow-status background_passed build/signoff/ci-lp-flow
step lp-random-state make lp-bench-random-state
step lp-reset-x-rtl make lp-reset-x-rtl
step lp-signoff-early signoff_step signoff/sdu_lp.toml build/signoff/ci-lp-early --early build/sdu_lp/3_place.def
wait $lp_function
step lp-function signoff_verdict build/signoff/ci-lp-function

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed in $(elapsed) s"
[ "$failed" -eq 0 ]
