#!/bin/sh
# ============================================================================
# idcode_cases.sh  IDCODE reads of release 1.3 through the TAP
# ============================================================================

set -u

[ $# -ge 1 ] && [ $# -le 3 ] || { echo "usage: $0 NETLIST [CHAIN_DESCRIPTION [WORK_FOLDER]]"; exit 2; }
absolute() {
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}
netlist=$(absolute "$1")
chains=$(absolute "${2:-$(dirname "$1")/sdu.scan_chains}")
work=${3:-$(dirname "$1")/idcode}
mkdir -p "$work" || exit 2
work=$(cd "$work" && pwd)
here=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
[ -s "$netlist" ] || { echo "no netlist $netlist"; exit 2; }
[ -s "$chains" ] || { echo "no chain description $chains"; exit 2; }

# ---------------------------------------------------------------- moved tie
# Bit 28 reads 0 in release 1.3; its A0 moves from the cluster's tie-low to
# its tie-high, as a later metal revision would
(cd "$here" && "$python" scripts/apply_change_list.py --netlist "$netlist" --move-tie 28 \
    --output "$work/bit28_moved.v") > "$work/bit28_moved.log" 2>&1 \
    || { cat "$work/bit28_moved.log"; echo "cannot move the tie of bit 28"; exit 2; }
sed 's/^/    /' "$work/bit28_moved.log"

# ---------------------------------------------------------------- cases
passed=0
failed=0

# expect pass|fail LABEL NETLIST IDCODE READ: the shift simulation with
# expected IDCODE, which must read READ. A failing case must stop at the
# IDCODE read, before scan mode is set and any chain is shifted.
expect() {
    want=$1
    label=$2
    folder=$work/$label
    start=$(date +%s)
    (cd "$here" && make -s scan-sim SCAN_NETLIST="$3" SCAN_CHAINS="$chains" SCAN_SIM_DIR="$folder" \
        SCAN_IDCODE="$4") > "$work/$label.log" 2>&1
    status=$?
    read_line=$(grep -m 1 'IDCODE reads' "$folder/sim.log" 2>/dev/null)
    case $want in
        pass)
            [ $status -eq 0 ] && grep -q '^scan shift: PASS' "$work/$label.log" \
                && [ "$read_line" = "IDCODE reads $5 as expected" ]
            ;;
        fail)
            [ $status -ne 0 ] && echo "$read_line" | grep -q "IDCODE reads $5, expected" \
                && ! grep -q 'scan mode set through the TAP' "$folder/sim.log"
            ;;
    esac
    if [ $? -eq 0 ]; then
        passed=$((passed + 1))
        verdict=ok
    else
        failed=$((failed + 1))
        verdict=WRONG
    fi
    echo "$verdict  expected $want  $label  ($(( $(date +%s) - start )) s)"
    echo "      ${read_line:-no IDCODE read in $folder/sim.log}"
    grep -E '^(SCAN SHIFT|scan shift: (PASS|FAIL))' "$work/$label.log" | head -2 | sed 's/^/      /'
}

expect pass release_1.3          "$netlist"             0x2534_9001 25349001
expect fail release_1.2_value    "$netlist"             0x1534_9001 25349001
expect pass bit28_moved          "$work/bit28_moved.v"  0x3534_9001 35349001
expect fail bit28_moved_1.3_value "$work/bit28_moved.v" 0x2534_9001 35349001

echo "idcode cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
