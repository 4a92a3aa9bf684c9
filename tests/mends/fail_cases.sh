#!/bin/sh
# ============================================================================
# fail_cases.sh  The directed mend tests fail when they cannot run
# ============================================================================
# Usage: fail_cases.sh WORK, with MENDS_DESIGN and the simulator commands of
# tools/mends.mk in the environment

set -u
[ $# -eq 1 ] || { echo "usage: $0 WORK"; exit 2; }
work=$1
for variable in MENDS_DESIGN MENDS_BUILD_CMD MENDS_RUN_CMD MENDS_EVENT_RUN; do
    eval "value=\${$variable:-}"
    [ -n "$value" ] || { echo "mends fail cases: FAIL $variable is not set"; exit 2; }
done
[ -f "$MENDS_DESIGN" ] || { echo "mends fail cases: FAIL no $MENDS_DESIGN"; exit 2; }
rm -rf "$work" && mkdir -p "$work" || exit 2
passed=0
failed=0

# expect NAME TEXT DESIGN EXPECT [VARIABLE=VALUE]: a compiled run of
# log_reset_fail must exit non-zero and say TEXT
expect() {
    name=$1; says=$2; design=$3; wanted=$4
    shift 4
    env "$@" python3 scripts/mends_run.py --design "$design" --work "$work/$name" --builds compiled \
        --tests log_reset_fail --expect "$wanted" --timeout 20 > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "$says" "$work/$name.log"; then
        echo "PASS $name fails: $(grep -m 1 "$says" "$work/$name.log" | sed 's/  */ /g')"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# ---------------------------------------------------------------- cases
python3 - "$MENDS_DESIGN" "$work/no_capture.json" <<'PYTHON' || exit 2
import json, sys
description = json.load(open(sys.argv[1]))
description["files"] = [file.replace("sdu_capture.sv", "sdu_capture_missing.sv") for file in description["files"]]
json.dump(description, open(sys.argv[2], "w"), indent=2)
PYTHON
expect missing_file "missing RTL file .*sdu_capture_missing.sv" "$work/no_capture.json" pass
expect no_summary "0 summary lines" "$MENDS_DESIGN" pass MENDS_RUN_CMD=true
expect crash "crashed on signal 11" "$MENDS_DESIGN" pass "MENDS_RUN_CMD=sh -c 'kill -SEGV \$\$'"
expect time_out "timed out" "$MENDS_DESIGN" pass "MENDS_RUN_CMD=sh -c 'sleep 60'"
expect fail_status_zero "MENDS FAIL with exit status 0" "$MENDS_DESIGN" fail \
    "MENDS_RUN_CMD=sh -c 'echo MENDS FAIL log_reset_fail: planted'"
expect pass_when_failing "log_reset_fail PASS, expected FAIL" "$MENDS_DESIGN" fail \
    "MENDS_RUN_CMD=sh -c 'echo MENDS PASS log_reset_fail'"

echo "mends fail cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
