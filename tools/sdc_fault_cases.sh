#!/bin/sh
# ============================================================================
# sdc_fault_cases.sh  The mode register patterns must stop the constraints
# ============================================================================
# Reads each mode file of a grade on a placed database, first as committed
# and then with one mode register pattern that matches nothing; the first
# must read clean and the second must stop with the pattern's message.
# Usage: sdc_fault_cases.sh BUILD_DIR GRADE WORK   (GRADE "" for release 1.x)

set -u
[ $# -eq 3 ] || { echo "usage: $0 BUILD_DIR GRADE WORK"; exit 2; }
build=$(cd "$1" && pwd) || exit 2
grade=$2
work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$build/3_place.odb" ] || { echo "sdc fault cases: FAIL no $build/3_place.odb"; exit 1; }

rm -rf "$work"
mkdir -p "$work/good" "$work/bad"
for case in good bad; do
    ln -s "$here/flow" "$work/$case/flow"
    cp -r "$here/constraints" "$work/$case/constraints"
done
sed -i 's/u_tap\.scan_mode\$_DFFE_PN0P_/u_tap.scan_mode_missing$_DFFE_PN0P_/' "$work/bad/constraints/test_controls.sdc"
grep -q 'scan_mode_missing' "$work/bad/constraints/test_controls.sdc" || { echo "sdc fault cases: FAIL the pattern was not altered"; exit 1; }

cat > "$work/read.tcl" <<'EOF'
source [file join flow sdu setup.tcl]
read_db $build_dir/3_place.odb
foreach mode {func shift mbist tap} {
    read_sdc [mode_sdc $mode]
    puts "read [mode_sdc $mode]"
}
EOF

failed=0
for case in good bad; do
    ( cd "$work/$case" && BUILD_DIR=$build SDU_GRADE=$grade laypnr -exit -no_init -no_splash -threads 1 ../read.tcl ) \
        > "$work/$case.log" 2>&1
    status=$?
    if [ $case = good ]; then
        if [ $status -eq 0 ] && [ "$(grep -c '^read constraints/[^ ]*$' "$work/$case.log")" -eq 4 ]; then
            echo "PASS committed constraints read clean in all four modes"
        else
            echo "FAIL committed constraints did not read clean (exit $status), see $work/$case.log"; failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -q 'a mode register pattern matches 0 pins' "$work/$case.log"; then
            echo "PASS a scan mode pattern that matches nothing stops the constraints"
        else
            echo "FAIL a pattern that matches nothing was not stopped (exit $status), see $work/$case.log"; failed=1
        fi
    fi
done
[ $failed -eq 0 ] && echo "sdc fault cases: PASS" || { echo "sdc fault cases: FAIL"; exit 1; }
