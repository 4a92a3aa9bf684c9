#!/bin/sh
# ============================================================================
# eco3_equiv.sh  Proves the ECO 3 reference netlist equal to its RTL
# ============================================================================
set -u

# Two proofs, both with registers free as in eqcheck.sh: the patched TAP's
# own netlist against the patched sdu_tap, and the whole reference netlist
# against the patched RTL with the stages of release 1.0's synthesis as
# hints, since every cell outside the TAP is that synthesis.

# ---------------------------------------------------------------- inputs
netlist=$(realpath "$ECO3_EQUIV_NETLIST")
tap_netlist=$(realpath "$ECO3_EQUIV_TAP")
hints=$(realpath "$ECO3_EQUIV_HINTS")
mkdir -p "$ECO3_EQUIV_DIR"
out=$(realpath "$ECO3_EQUIV_DIR")
template=$(realpath tools/eqcheck.yaml)
rtl=""
for file in $RTL_FILES; do
    rtl="$rtl $(realpath "$file")"
done
tap_rtl=""
for module in sdu_pkg sdu_sync sdu_tap; do
    tap_rtl="$tap_rtl $(echo "$rtl" | tr ' ' '\n' | grep "/$module.sv$")"
done

platform=$(realpath "$FLOW_HOME")/platforms/ihp-sg13g2/lib
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs="$platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# ---------------------------------------------------------------- report check
# Args: report, output bits, macro pins, held inputs (empty for none)
check_report() {
    python3 - "$@" <<'PYTHON'
import json, sys

path, outputs, pins, held = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
faults = []
try:
    report = json.load(open(path))
    counted = report["counted"]
    comparison = report["comparison"]
    if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
        faults.append("verdict %s" % report["verdict"])
    if (counted["outputs_compared"], counted["box_pins_compared"]) != (outputs, pins):
        faults.append("%d outputs and %d macro pins compared, %d and %d expected"
                      % (counted["outputs_compared"], counted["box_pins_compared"], outputs, pins))
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        faults.append("compare points left out")
    for design in report["designs"]:
        if design["compare_points"]["one_sided"] or design["free_variables"]["one_sided"]:
            faults.append("one-sided points in %s" % design["role"])
    held_found = [text for text in report["assumes"] if text.startswith("inputs held")]
    if held_found != (["inputs held at constants: " + held] if held else []):
        faults.append("held inputs %s" % (held_found or "none"))
    figures = "%d compare points, %.1f s" % (comparison["compare_points_compared"], report["resources"]["wall_s"])
except (OSError, ValueError, KeyError, TypeError) as error:
    faults.append("report unreadable (%s)" % error)
if faults:
    print("; ".join(faults))
    sys.exit(1)
print(figures)
PYTHON
}

# ---------------------------------------------------------------- one proof
# Args: name, top, golden sources, candidate netlist, libraries, clocks,
# held inputs, output bits, macro pins, hints folder (or none)
prove() {
    name=$1
    top=$2
    sources=$3
    candidate=$4
    libs=$5
    clocks=$6
    held=$7
    outputs=$8
    pins=$9
    shift 9
    stages=$1
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/inputs"

    lib_args=""
    liberty=""
    for lib in $libs; do
        [ -f "$lib" ] || { result="missing $lib"; return 1; }
        cp "$lib" "$work/inputs/"
        lib_args="$lib_args --lib $lib"
        liberty="$liberty${liberty:+, }'inputs/$(basename "$lib")'"
    done
    [ -f "$candidate" ] || { result="missing $candidate"; return 1; }

    # Golden: the RTL as word-level cells, without the scan outputs
    remove=""
    [ "$top" = sdu ] && remove="--remove-port scan_out"
    timeout 300 $SYNTH_EXE ref --top "$top" $lib_args $remove -o "$work/inputs/ref.v" $sources > "$work/ref.log" 2>&1 \
        || { result="reference failed, see $work/ref.log"; return 1; }

    # Candidate: scan_out becomes an inner net, as in the placed netlist's proof
    python3 - "$candidate" "$work/inputs/net.v" "$top" <<'PYTHON' || { result="candidate not written"; return 1; }
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^module\s+" + sys.argv[3] + r"\s*\(", text, re.M)
head_end = text.index(");", module.start()) + 2
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[module.start():head_end], count=1)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", text[head_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(text[:module.start()] + head + body)
PYTHON

    sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" -e "s|^verilog_design\([12]\)_top: .*|verilog_design\1_top: '$top'|" \
        -e "s|^clock: .*|clock: [$clocks]|" -e "/^constants:/d" -e "/^hints:/d" "$template" > "$work/job.yaml"
    [ -z "$held" ] || echo "constants: {$(echo "$held" | sed 's/=/: /')}" >> "$work/job.yaml"
    if [ "$stages" != none ]; then
        [ -d "$stages" ] || { result="missing hints $stages"; return 1; }
        cp -r "$stages" "$work/inputs/stages"
        echo "hints: ['inputs/stages']" >> "$work/job.yaml"
    fi
    (cd "$work" && timeout 1800 $EQCHECK_EXE --config job.yaml > eqcheck.out 2>&1)
    status=$?
    verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
    first=$(grep -h 'Found difference for' "$work/eqcheck.out" | head -1 | sed 's/.*Found difference for //')
    [ "$status" -eq 0 ] || { result="exit $status: ${verdict:-no verdict, see $work/eqcheck.out}${first:+, first at $first}"; return 1; }
    result=$(check_report "$work/report.json" "$outputs" "$pins" "$held")
}

# ---------------------------------------------------------------- both proofs
failed=0

run() {
    if prove "$@"; then
        echo "eco3-reference-equiv $1: PASS ($result)"
    else
        echo "eco3-reference-equiv $1: FAIL ($result)"
        failed=1
    fi
}

run tap sdu_tap "$tap_rtl" "$tap_netlist" "$cell_lib" "'tck'" "" 17 0 none
run sdu sdu "$rtl" "$netlist" "$cell_lib $macro_libs" "'clk', 'pclk', 'tck'" "scan_en=0" 39 3832 "$hints"
exit $failed
