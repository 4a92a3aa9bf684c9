#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh  Sign-off of every release level with own checks
# ============================================================================
set -uo pipefail

build=build/sdu
eco=build/sdu_eco1
eco2=build/sdu_eco2
eco3=build/sdu_eco3
grade=build/sdu_150
compact=build/sdu_compact
lp=build/sdu_lp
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
# Releases 1.0 to 1.3 (sdu, sdu_eco1, sdu_eco2, sdu_eco3) and 3.0
# (sdu_compact) are compared with their records in runs/signoff.csv. The
# levels with the RTL mends, the 150 MHz grade (sdu_150, release 2.1) and
# the low-power revision (sdu_lp, release 3.2), are compared with their own
# rows, which SIGNOFF_RUN=record writes once. SIGNOFF_RUN=release takes the
# release bars on all seven. At most three runs go side by side, as four at
# once may exceed the machine's memory in the DRC. SIGNOFF_CONFIGS may name
# a subset, for a run that splits them.
configs=${SIGNOFF_CONFIGS:-sdu_lp sdu_compact sdu_150 sdu sdu_eco1 sdu_eco2 sdu_eco3}
case ${SIGNOFF_RUN:-signoff} in
    release) own_flags=(--release); new_flags=(--release) ;;
    record)  own_flags=();          new_flags=(--record) ;;
    signoff) own_flags=();          new_flags=() ;;
    *) echo "unknown SIGNOFF_RUN ${SIGNOFF_RUN}"; exit 2 ;;
esac

start=$(date +%s)
running=0
for config in $configs; do
    if [ $running -ge 3 ]; then
        wait -n
        running=$((running - 1))
    fi
    if [ "$config" = sdu_lp ] || [ "$config" = sdu_150 ]; then
        signoff_start signoff/$config.toml build/signoff/$config "${new_flags[@]}"
    else
        signoff_start signoff/$config.toml build/signoff/$config "${own_flags[@]}"
    fi
    running=$((running + 1))
done
wait
echo "sign-off runs of $configs, three at a time: $(( $(date +%s) - start )) s"
for config in $configs; do
    step signoff-$config signoff_verdict build/signoff/$config PASS
done

running=0
for config in $configs; do
    if [ $running -ge 3 ]; then
        wait -n
        running=$((running - 1))
    fi
    signoff_start signoff/$config.toml build/signoff/$config-mbist -D load=mbist --only power,ir
    running=$((running + 1))
done
wait
for config in $configs; do
    step signoff-$config-mbist-load signoff_verdict build/signoff/$config-mbist "PASS|PARTIAL"
done

# ---------------------------------------------------------------- own checks of release 1.0
if [[ " $configs " == *" sdu "* ]]; then
final="SCAN_DEF=$build/6_final.def SCAN_NETLIST=$build/6_final.v SCAN_CHAINS=$build/sdu.scan_chains SCAN_DIR=$build/scan_final"
step sdu-scan-chains make scan-check $final SCAN_TOLERANCE=20
step sdu-scan-shift make scan-sim $final
step sdu-scan-capture make scan-capture $final CAPTURE_DIR=$build/capture_final
step sdu-timing-model make model-check
step sdu-reset-x make reset-x RESET_NETLIST=$build/6_final.v
step sdu-bench-random-state make bench-random-state
step sdu-floorplan make ci-flow
step sdu-topmetal2 ${PYTHON_EXE:-python3} scripts/check_topmetal2.py $build/6_final.gds
fi

# ---------------------------------------------------------------- own checks of ECO 1
if [[ " $configs " == *" sdu_eco1 "* ]]; then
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
fi

# ---------------------------------------------------------------- own checks of ECO 2
if [[ " $configs " == *" sdu_eco2 "* ]]; then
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
fi

# ---------------------------------------------------------------- own checks of ECO 3
if [[ " $configs " == *" sdu_eco3 "* ]]; then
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
fi

# ---------------------------------------------------------------- own checks of the 150 MHz grade
if [[ " $configs " == *" sdu_150 "* ]]; then
step grade-spare-cells make sdu150-spare-check
step grade-spare-check-faults make sdu150-spare-check-test
step grade-macro-lead make sdu150-macro-lead
step grade-macro-lead-faults make sdu150-macro-lead-faults
step grade-scan-chains make sdu150-scan-chains
step grade-scan-shift make sdu150-scan-shift
step grade-scan-capture make sdu150-scan-capture
step grade-bench-netlist make sdu150-bench-netlist
step grade-timing-model make sdu150-timing-model
step grade-views make sdu150-views
step grade-reset-x make sdu150-reset-x
step grade-bench-random-state make sdu150-bench-random-state
step grade-clock-period-faults make sdu150-clock-period-faults
step grade-floorplan make sdu150-floorplan
step grade-sdc-faults make sdu150-sdc-faults
step grade-topmetal2 make sdu150-topmetal2
step grade-mends make mends MENDS_DESIGN=eco/sdu_150/design.json
fi

# ---------------------------------------------------------------- own checks of the compact outline
if [[ " $configs " == *" sdu_compact "* ]]; then
step compact-spare-cells make compact-spare-check
step compact-spare-check-faults make compact-spare-check-test
step compact-scan-chains make compact-scan-chains
step compact-scan-shift make compact-scan-shift
step compact-scan-capture make compact-scan-capture
step compact-bench-netlist make compact-bench-netlist
step compact-timing-model make compact-timing-model
step compact-views make compact-views
step compact-pins make compact-pins
step compact-pins-reference make compact-pins-reference
step compact-pins-faults make compact-pins-faults
step compact-reset-x make compact-reset-x
step compact-bench-random-state make compact-bench-random-state
step compact-floorplan make compact-floorplan
step compact-topmetal2 make compact-topmetal2
fi

# ---------------------------------------------------------------- own checks of the low-power revision
if [[ " $configs " == *" sdu_lp "* ]]; then
step lp-spare-cells make lp-spare-check
step lp-spare-check-faults make lp-spare-check-test
step lp-scan-chains make lp-scan-chains
step lp-scan-shift make lp-scan-shift
step lp-scan-capture make lp-scan-capture
step lp-bench-netlist make lp-bench-netlist
step lp-timing-model make lp-timing-model
step lp-views make lp-views
step lp-pins-reference make lp-pins-reference
step lp-reset-x make lp-reset-x
step lp-bench-random-state make lp-bench-random-state
step lp-floorplan make lp-floorplan
step lp-topmetal2 make lp-topmetal2
step lp-lockstep make lockstep
step lp-lockstep-faults make lockstep-faults
step lp-mends make mends
step mends-before make mends-before
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
