#!/bin/sh
# ============================================================================
# fail_cases.sh  Bad spare wiring and maps against the scan checks
# ============================================================================

set -u

[ $# -eq 4 ] || { echo "usage: $0 DEF NETLIST CHAIN_DESCRIPTION WORK_FOLDER"; exit 2; }
def=$1
netlist=$2
chains=$3
work=$4
here=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
flop=spare_c00_r0_sdff_1
mkdir -p "$work" || exit 2

# ---------------------------------------------------------------- maps
count=$(grep -c "^ *- spare_c[0-9]*_r[0-9]*_sdff_[0-9]* " "$def")
[ "$count" -gt 0 ] || { echo "no spare flops in $def"; exit 2; }
printf '# unused spare flip-flops: %d\n' "$count" > "$work/exact.map"
printf '# unused spare flip-flops: %d\n' $((count - 1)) > "$work/less_one.map"
printf '# unused spare flip-flops: %d\n' $((count + 1)) > "$work/more_one.map"
printf '# spare-cell map\n' > "$work/no_count.map"
printf '# unused spare flip-flops: %d\n# unused spare flip-flops: %d\n' "$count" "$count" > "$work/two_counts.map"

# ---------------------------------------------------------------- rewired copies
# Moves one pin of a spare flop to another net, or renames a cell, in a copy
# of the DEF and of the netlist
rewire() {
    "$python" - "$def" "$netlist" "$work/$1" "$2" "$3" "$4" <<'EOF'
import re
import sys

def_path, netlist_path, stem, instance, pin, target = sys.argv[1:7]

with open(def_path) as source:
    text = source.read()
with open(netlist_path) as source:
    netlist = source.read()

if pin == "rename":
    text = re.sub(rf"\b{instance}\b(?![_\w])", target, text)
    netlist = re.sub(rf"\b{instance} \(", f"{target} (", netlist)
else:
    nets_at = text.index("\nNETS ")
    statement = re.compile(r"^(\s*- (\S+))((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
    member = re.compile(rf"\s+\(\s*{re.escape(instance)}\s+{pin}\s*\)")
    edits = []

    def edit(match):
        head, name, connections = match.groups()
        if name == target:
            edits.append("added")
            return f"{head}{connections} ( {instance} {pin} )"
        if member.search(connections):
            edits.append("removed")
            return head + member.sub("", connections, count=1)
        return match.group(0)

    text = text[:nets_at] + statement.sub(edit, text[nets_at:])
    if sorted(edits) != ["added", "removed"]:
        sys.exit(f"rewire: {instance} {pin} or net {target} not found once in {def_path}")
    block = re.search(rf"\b{instance} \((.*?)\);", netlist, re.S)
    wired = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({target})", block.group(1), count=1)
    netlist = netlist[:block.start(1)] + wired + netlist[block.end(1):]

with open(f"{stem}.def", "w") as out:
    out.write(text)
with open(f"{stem}.v", "w") as out:
    out.write(netlist)
EOF
}

rewire sce_tiehi $flop SCE spare_c00_r0_tiehi_1_L_HI || exit 2
rewire sce_scan_en $flop SCE scan_en || exit 2
rewire reset_rst_n $flop RESET_B rst_n || exit 2
rewire other_cluster spare_c00_r0_tielo_1 rename spare_c99_r99_tielo_1 || exit 2
rewire q_tiehi spare_c00_r0_tiehi_1 L_HI ${flop}_Q || exit 2
rewire q_taken spare_c00_r0_inv_1 A ${flop}_Q || exit 2

# ---------------------------------------------------------------- cases
passed=0
failed=0

expect() {
    want=$1
    label=$2
    shift 2
    (cd "$here" && "$@") > "$work/$label.log" 2>&1
    status=$?
    if { [ "$want" = fail ] && [ $status -ne 0 ]; } || { [ "$want" = pass ] && [ $status -eq 0 ]; }; then
        passed=$((passed + 1))
        verdict=ok
    else
        failed=$((failed + 1))
        verdict=WRONG
    fi
    echo "$verdict  expected $want  $label"
    grep -E "^(FAIL|spare flops|scan chains:|capture table: [0-9]+ (spare|scan)|SCAN CAPTURE: FAIL)" "$work/$label.log" \
        | head -4 | sed 's/^/      /'
}

check() {
    make -s scan-check SCAN_DEF="$1" SCAN_CHAINS="$chains" SCAN_TOLERANCE=20 ${2:+SCAN_SPARES=$2}
}

capture() {
    make -s scan-capture SCAN_NETLIST="$1" SCAN_CHAINS="$chains" SCAN_THREADS=4 CAPTURE_BYPASS=1 \
        CAPTURE_DIR="$work/capture_$3" ${2:+CAPTURE_SPARES=$2}
}

expect pass check-exact         check "$def" "$work/exact.map"
expect fail check-no-map        check "$def" ""
expect fail check-less-one      check "$def" "$work/less_one.map"
expect fail check-more-one      check "$def" "$work/more_one.map"
expect fail check-no-count      check "$def" "$work/no_count.map"
expect fail check-two-counts    check "$def" "$work/two_counts.map"
expect fail check-sce-tiehi     check "$work/sce_tiehi.def" "$work/less_one.map"
expect fail check-sce-scan-en   check "$work/sce_scan_en.def" "$work/less_one.map"
expect fail check-reset-rst-n   check "$work/reset_rst_n.def" "$work/less_one.map"
expect fail check-other-cluster check "$work/other_cluster.def" "$work/less_one.map"
expect fail check-q-taken       check "$work/q_taken.def" "$work/less_one.map"

# These capture cases stop on the netlist table, before the simulation
expect fail capture-no-map      capture "$netlist" "" no_map
expect fail capture-more-one    capture "$netlist" "$work/more_one.map" more_one
expect fail capture-sce-tiehi   capture "$work/sce_tiehi.v" "$work/less_one.map" sce_tiehi
expect fail capture-other-cluster capture "$work/other_cluster.v" "$work/less_one.map" other_cluster
expect fail capture-q-taken     capture "$work/q_taken.v" "$work/less_one.map" q_taken

# A tie-high shorted onto a spare's Q keeps it skipped, and the simulation
# must see its Q leave 0
expect fail capture-q-tiehi     capture "$work/q_tiehi.v" "$work/exact.map" q_tiehi

echo "spare fail cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
