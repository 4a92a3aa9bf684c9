#!/bin/sh
# ============================================================================
# bench_random_state.sh  Testbench runs from a random register state
# ============================================================================

set -u

fail() {
    echo "bench random state: FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: $0 WORK_FOLDER"
work=$1
here=$(cd "$(dirname "$0")/.." && pwd)

# BENCH_RUN_CMD runs the bench with its start state drawn from the seed that
# replaces @STATE@, and exits non-zero on an error. BENCH_BUILD_CMD, where
# set, builds it first from the file list that follows it.
[ -n "${BENCH_RUN_CMD:-}" ] || fail "BENCH_RUN_CMD names no simulator"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
runs=${BENCH_RANDOM_RUNS:-rst_core rst_apb rst_min}
seeds=${BENCH_RANDOM_SEEDS:-1 2 3}
mkdir -p "$work" || fail "cannot make $work"

# ---------------------------------------------------------------- file list
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
description=${BENCH_DESIGN:-design.json}
case $description in
    /*) ;;
    *) description=$here/$description ;;
esac
design=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' \
    "$description") || fail "cannot read $description"
bench=${BENCH_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$description")} || fail "cannot read the bench files of $description"
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    for file in $design $bench; do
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

# ---------------------------------------------------------------- build
if [ -n "${BENCH_BUILD_CMD:-}" ]; then
    # shellcheck disable=SC2086
    $BENCH_BUILD_CMD -f "$work/files.f" > "$work/build.log" 2>&1 || fail "the build failed, log $work/build.log"
fi

# ---------------------------------------------------------------- runs
# Each run takes its plusargs and the clk period from the description, and
# must print that period back within 1 ps
period=$(python3 -c 'import json, sys
periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"]
print(float(periods[0]))' "$description") || fail "cannot read the clk period of $description"
echo "bench random state: $description, clk period $period ns"
passed=0
failed=0
for run in $runs; do
    plusargs=$(python3 -c 'import json, sys
for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if ("+test=" + sys.argv[2]) in line.split():
        print(line)
        break' "$description" "$run")
    for seed in $seeds; do
        log=$work/$run.state$seed.log
        if [ -z "$plusargs" ]; then
            echo "FAIL $run start state $seed: no such run in $description"
            failed=$((failed + 1))
            continue
        fi
        command=$(echo "$BENCH_RUN_CMD" | sed "s/@STATE@/$seed/g")
        # shellcheck disable=SC2086
        (cd "$here" && $command $plusargs +period_ns=$period) > "$log" 2>&1
        status=$?
        last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        printed=$(sed -n 's/^test .*, clk period \([0-9.]*\) ns$/\1/p' "$log" | sort -u)
        if [ -z "$printed" ] || [ "$(echo "$printed" | wc -l)" -ne 1 ]; then
            echo "FAIL $run start state $seed ($plusargs): the bench printed clk period '$(echo $printed)', log $log"
            failed=$((failed + 1))
        elif ! awk -v printed="$printed" -v period="$period" \
            'BEGIN { error = (printed - period) * 1000; exit !(error <= 1.0001 && error >= -1.0001) }'; then
            echo "FAIL $run start state $seed ($plusargs): the bench ran at clk period $printed ns, the description gives $period ns, log $log"
            failed=$((failed + 1))
        elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
            echo "PASS $run start state $seed ($plusargs), clk period $printed ns"
            passed=$((passed + 1))
        else
            reason=$(grep -E '^\[[0-9.]+ ns\]' "$log" | head -1)
            echo "FAIL $run start state $seed ($plusargs), clk period $printed ns: ${reason:-exit status $status}, log $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $passed -gt 0 ] || fail "no run was made"
[ $failed -eq 0 ]
