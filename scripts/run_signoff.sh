#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh  Sign-off of releases 1.0 to 1.3 with own checks
# ============================================================================
set -uo pipefail

build=build/sdu
eco=build/sdu_eco1
eco2=build/sdu_eco2
eco3=build/sdu_eco3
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

# A sign-off run in the background, its output in OUT.txt and its exit
# status in OUT.status
signoff_start() {
    local config=$1
    local out=$2
    shift 2
    rm -f "$out.status"
    ( signoff run "$config" --out "$out" "$@" > "$out.txt" 2>&1; echo $? > "$out.status" ) &
}

# Only SIGNOFF PASS signs off; the power runs of the second load take only
# their own groups and end PARTIAL
signoff_verdict() {
    local out=$1
    local verdict=$2
    cat "$out.txt"
    [ -f "$out.status" ] && [ "$(cat "$out.status")" -eq 0 ] && tail -1 "$out.txt" | grep -Eq "^SIGNOFF ($verdict) "
}

mkdir -p build/signoff

# ---------------------------------------------------------------- sign-off command
# Releases 1.0 to 1.2 (sdu, sdu_eco1, sdu_eco2) are compared with their
# records in runs/signoff.csv. ECO 3 (sdu_eco3) is compared with its own
# rows, which SIGNOFF_RUN=record writes once. SIGNOFF_RUN=release takes the
# release bars on all four. At most three runs go side by side, as four at
# once may exceed the machine's memory in the DRC.
case ${SIGNOFF_RUN:-signoff} in
    release) sdu_flags=(--release); eco_flags=(--release); eco2_flags=(--release); eco3_flags=(--release) ;;
    record)  sdu_flags=();          eco_flags=();          eco2_flags=();          eco3_flags=(--record) ;;
    signoff) sdu_flags=();          eco_flags=();          eco2_flags=();          eco3_flags=() ;;
    *) echo "unknown SIGNOFF_RUN ${SIGNOFF_RUN}"; exit 2 ;;
esac

start=$(date +%s)
signoff_start signoff/sdu.toml build/signoff/sdu "${sdu_flags[@]}"
signoff_start signoff/sdu_eco1.toml build/signoff/sdu_eco1 "${eco_flags[@]}"
signoff_start signoff/sdu_eco2.toml build/signoff/sdu_eco2 "${eco2_flags[@]}"
wait -n
signoff_start signoff/sdu_eco3.toml build/signoff/sdu_eco3 "${eco3_flags[@]}"
wait
echo "sign-off runs of sdu, sdu_eco1, sdu_eco2 and sdu_eco3, three at a time: $(( $(date +%s) - start )) s"
step signoff-sdu signoff_verdict build/signoff/sdu PASS
step signoff-sdu_eco1 signoff_verdict build/signoff/sdu_eco1 PASS
step signoff-sdu_eco2 signoff_verdict build/signoff/sdu_eco2 PASS
step signoff-sdu_eco3 signoff_verdict build/signoff/sdu_eco3 PASS

signoff_start signoff/sdu.toml build/signoff/sdu-mbist -D load=mbist --only power,ir
signoff_start signoff/sdu_eco1.toml build/signoff/sdu_eco1-mbist -D load=mbist --only power,ir
signoff_start signoff/sdu_eco2.toml build/signoff/sdu_eco2-mbist -D load=mbist --only power,ir
signoff_start signoff/sdu_eco3.toml build/signoff/sdu_eco3-mbist -D load=mbist --only power,ir
wait
step signoff-sdu-mbist-load signoff_verdict build/signoff/sdu-mbist "PASS|PARTIAL"
step signoff-sdu_eco1-mbist-load signoff_verdict build/signoff/sdu_eco1-mbist "PASS|PARTIAL"
step signoff-sdu_eco2-mbist-load signoff_verdict build/signoff/sdu_eco2-mbist "PASS|PARTIAL"
step signoff-sdu_eco3-mbist-load signoff_verdict build/signoff/sdu_eco3-mbist "PASS|PARTIAL"

# ---------------------------------------------------------------- own checks of release 1.0
final="SCAN_DEF=$build/6_final.def SCAN_NETLIST=$build/6_final.v SCAN_CHAINS=$build/sdu.scan_chains SCAN_DIR=$build/scan_final"
step sdu-scan-chains make scan-check $final SCAN_TOLERANCE=20
step sdu-scan-shift make scan-sim $final
step sdu-scan-capture make scan-capture $final CAPTURE_DIR=$build/capture_final
step sdu-timing-model make model-check
step sdu-reset-x make reset-x RESET_NETLIST=$build/6_final.v
step sdu-bench-random-state make bench-random-state
step sdu-floorplan make ci-flow
step sdu-topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $build/6_final.gds

# ---------------------------------------------------------------- own checks of ECO 1
final="SCAN_DEF=$eco/6_final.def SCAN_NETLIST=$eco/6_final.v SCAN_CHAINS=$eco/sdu.scan_chains SCAN_DIR=$eco/scan_final"
step eco1-scan-chains make scan-check $final SCAN_TOLERANCE=20
step eco1-scan-shift make scan-sim $final
step eco1-scan-capture make scan-capture $final CAPTURE_DIR=$eco/capture_final CAPTURE_BYPASS=1
step eco1-timing-model make model-check BUILD_DIR=$eco
step eco1-views python3 scripts/compare_views.py --release $build/views --eco $eco/views
step eco1-reset-x make reset-x BUILD_DIR=$eco RESET_NETLIST=$eco/6_final.v
step eco1-bench-random-state make bench-random-state BUILD_DIR=$eco BENCH_DESIGN=eco/design.json
step eco1-wrapper-equivalence make eco1-equiv
step eco1-topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $eco/6_final.gds

# ---------------------------------------------------------------- own checks of ECO 2
final="SCAN_DEF=$eco2/6_final.def SCAN_NETLIST=$eco2/6_final.v SCAN_CHAINS=$eco2/sdu.scan_chains SCAN_DIR=$eco2/scan_final SCAN_SPARES=$eco2/views/sdu.spares"
step eco2-spare-cells make spare-check
step eco2-spare-check-faults make spare-check-test
step eco2-scan-chains make scan-check $final SCAN_TOLERANCE=20
step eco2-scan-shift make scan-sim $final
step eco2-scan-capture make scan-capture $final CAPTURE_DIR=$eco2/capture_final CAPTURE_BYPASS=1
step eco2-timing-model make model-check BUILD_DIR=$eco2
step eco2-views python3 scripts/compare_views.py --release $eco/views --eco $eco2/views
step eco2-reset-x make reset-x BUILD_DIR=$eco2 RESET_NETLIST=$eco2/6_final.v
step eco2-topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $eco2/6_final.gds

# ---------------------------------------------------------------- own checks of ECO 3
final="SCAN_DEF=$eco3/6_final.def SCAN_NETLIST=$eco3/6_final.v SCAN_CHAINS=$eco3/sdu.scan_chains SCAN_DIR=$eco3/scan_final SCAN_SPARES=$eco3/views/sdu.spares SCAN_IDCODE=0x2534_9001"
step eco3-spare-cells make eco3-spare-check
step eco3-spare-check-faults make eco3-spare-check-test
step eco3-scan-chains make scan-check $final SCAN_TOLERANCE=20
step eco3-scan-shift make scan-sim $final
step eco3-idcode sh tests/idcode/idcode_cases.sh $eco3/6_final.v $eco3/sdu.scan_chains
step eco3-scan-capture make scan-capture $final CAPTURE_DIR=$eco3/capture_final CAPTURE_BYPASS=1
step eco3-bench-netlist make bench-netlist BENCH_DESIGN=eco/eco3/design.json BENCH_NETLIST=$eco3/6_final.v BENCH_NETLIST_DIR=$eco3/bench_netlist
step eco3-timing-model make model-check BUILD_DIR=$eco3
step eco3-views python3 scripts/compare_views.py --release $eco2/views --eco $eco3/views
step eco3-reset-x make reset-x BUILD_DIR=$eco3 RESET_NETLIST=$eco3/6_final.v
step eco3-bench-random-state make bench-random-state BUILD_DIR=$eco3 BENCH_DESIGN=eco/eco3/design.json
step eco3-reference-equivalence make eco3-reference-equiv
step eco3-reference-faults sh tests/eco3_reference/fail_cases.sh $eco/1_synth.v $eco3/tap/sdu_tap.v $eco3/src/rtl/sdu.sv $eco3/reference_fail_cases
step eco3-topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $eco3/6_final.gds

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
