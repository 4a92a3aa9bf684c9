#!/bin/sh
# ============================================================================
# fail_cases.sh  The macro lead check fails on faulty reports
# ============================================================================
# Usage: fail_cases.sh REPORT WORK  (REPORT: a passing slow-corner report)

set -u
[ $# -eq 2 ] || { echo "usage: $0 REPORT WORK"; exit 2; }
report=$1
work=$2
check="python3 scripts/check_macro_lead.py --least 1.0 --registers 672"
rm -rf "$work" && mkdir -p "$work" || exit 2
failed=0

expect() {
    want=$1; name=$2; file=$3; says=$4
    $check "$file" > "$work/$name.log" 2>&1
    status=$?
    if [ $want = pass ] && [ $status -eq 0 ]; then
        echo "PASS $name passes"
    elif [ $want = fail ] && [ $status -ne 0 ] && grep -q "$says" "$work/$name.log"; then
        echo "PASS $name fails: $(tail -1 "$work/$name.log")"
    else
        echo "FAIL $name: exit $status, see $work/$name.log"; failed=1
    fi
}

expect pass report "$report" ""
awk 'NR == 2 { $3 = "0.990" } { print }' "$report" > "$work/short_lead.rpt"
expect fail short_lead "$work/short_lead.rpt" "lead by less than"
awk 'NR != 3' "$report" > "$work/missing_register.rpt"
expect fail missing_register "$work/missing_register.rpt" "671 read registers"
awk 'NR == 4 { $4 = "n/a" } { print }' "$report" > "$work/unparsed.rpt"
expect fail unparsed "$work/unparsed.rpt" "unparsed line"
expect fail no_report "$work/none.rpt" "no report"
[ $failed -eq 0 ] && echo "macro lead fault cases: PASS" || { echo "macro lead fault cases: FAIL"; exit 1; }
