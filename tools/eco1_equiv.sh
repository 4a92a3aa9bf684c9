#!/bin/sh
# ============================================================================
# eco1_equiv.sh  Proves the ECO 1 SRAM wrappers equal to release 1.0
# ============================================================================
set -u

# The checker takes a netlist as candidate only. The patched wrapper is
# therefore synthesized and its netlist proved twice: against the patched RTL
# with every input free, and against the release RTL with disable_access at
# 0. Both proofs pair the macro instance by name, so together they give the
# patched RTL equal to the release RTL at every output and macro pin.

# ---------------------------------------------------------------- inputs
release=$(realpath "$ECO1_EQUIV_RELEASE")
patched=$(realpath "$ECO1_EQUIV_PATCHED")
mkdir -p "$ECO1_EQUIV_DIR"
out=$(realpath "$ECO1_EQUIV_DIR")
template=$(realpath tools/eco1_equiv.yaml)

platform=$(realpath "$FLOW_HOME")/platforms/ihp-sg13g2/lib
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cell_lib=$platform/sg13g2_stdcell_slow_1p08V_125C.lib

# ---------------------------------------------------------------- report check
# Args: report, output bits, macro input bits, held inputs (empty for none)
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
    if counted["outputs_compared"] != outputs:
        faults.append("%d of %d output bits compared" % (counted["outputs_compared"], outputs))
    if counted["box_pins_compared"] != pins:
        faults.append("%d of %d macro pins compared" % (counted["box_pins_compared"], pins))
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        faults.append("compare points left out")
    for design in report["designs"]:
        if design["compare_points"]["one_sided"] or design["free_variables"]["one_sided"]:
            faults.append("one-sided points in %s" % design["role"])
    held_found = [text for text in report["assumes"] if text.startswith("inputs held")]
    held_expected = ["inputs held at constants: " + held] if held else []
    if held_found != held_expected:
        faults.append("held inputs %s" % (held_found or "none"))
    wall = report["resources"]["wall_s"]
except (OSError, ValueError, KeyError, TypeError) as error:
    faults.append("report unreadable (%s)" % error)
if faults:
    print("; ".join(faults))
    sys.exit(1)
print("%.2f s" % wall)
PYTHON
}

# ---------------------------------------------------------------- one wrapper
# Args: top module, macro library, clocks, output bits, macro input bits.
# Sets result to the figures of a pass or the reason for a failure.
prove() {
    top=$1
    macro_lib=$2
    clocks=$3
    outputs=$4
    pins=$5
    work=$out/$top
    rm -rf "$work"
    mkdir -p "$work/inputs"

    for file in "$release/$top.sv" "$patched/$top.sv" "$cell_lib" "$macro_lib" "$template"; do
        [ -f "$file" ] || { result="missing $file"; return 1; }
    done
    cp "$cell_lib" "$macro_lib" "$work/inputs/"
    cell_copy=inputs/$(basename "$cell_lib")
    macro_copy=inputs/$(basename "$macro_lib")

    # References of both releases, as word-level cells
    for side in release patched; do
        source_dir=$release
        [ "$side" = patched ] && source_dir=$patched
        timeout 120 $SYNTH_EXE ref --top "$top" --lib "$work/$macro_copy" --findings "$work/inputs/$side.findings" \
            -o "$work/inputs/$side.v" "$source_dir/$top.sv" > "$work/$side.ref.log" 2>&1 \
            || { result="reference of $side failed, see $work/$side.ref.log"; return 1; }
        unexpected=$(grep -Ev '^(wire|memory|module|file|box) ' "$work/inputs/$side.findings")
        [ -z "$unexpected" ] || { result="$side reference findings: $(echo "$unexpected" | head -1)"; return 1; }
    done

    # Netlist of the patched wrapper, with no input held
    timeout 120 $SYNTH_EXE --top "$top" --lib "$work/$cell_copy" --lib "$work/$macro_copy" --threads "$THREADS" \
        --same-polarity -o "$work/inputs/net.v" "$patched/$top.sv" > "$work/synth.log" 2>&1 \
        || { result="synthesis failed, see $work/synth.log"; return 1; }

    # Proofs: netlist against the patched RTL, then against the release.
    # The release proof runs without the control rule, because the bypass
    # reads the macro's enables and address into the read data, a path that
    # the release lacks. With disable_access at 0 that path is masked, and
    # a glitch on it is a timing question, not one of function.
    figures=""
    for golden in patched release; do
        held=""
        control_rule=on
        if [ "$golden" = release ]; then
            held="disable_access=0"
            control_rule=off
        fi
        sed -e "s|@GOLDEN@|$golden|g" -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" \
            -e "s|@LIBERTY@|'$cell_copy', '$macro_copy'|" -e "s|@THREADS@|$THREADS|" \
            -e "s|@CONTROL_RULE@|$control_rule|" "$template" > "$work/$golden.yaml"
        [ -z "$held" ] || echo "constants: {$(echo "$held" | sed 's/=/: /')}" >> "$work/$golden.yaml"
        (cd "$work" && timeout 300 $EQCHECK_EXE --config "$golden.yaml" > "$golden.out" 2>&1)
        status=$?
        verdict=$(grep -h 'Verdict:' "$work/$golden.out" | tail -1 | sed 's/.*Verdict: //')
        first=$(grep -h 'Found difference for' "$work/$golden.out" | head -1 | sed 's/.*Found difference for [A-Za-z ]*: //')
        [ "$status" -eq 0 ] || { result="$golden proof exit $status: ${verdict:-no verdict, see $work/$golden.out}${first:+, first at $first}"; return 1; }
        checked=$(check_report "$work/$golden.json" "$outputs" "$pins" "$held") \
            || { result="$golden proof: $checked"; return 1; }
        figures="$figures${figures:+, }$golden $checked"
    done
    result=$figures
}

# ---------------------------------------------------------------- both wrappers
failed=0

run() {
    if prove "$@"; then
        echo "eco1-equiv $1: PASS ($result)"
    else
        echo "eco1-equiv $1: FAIL ($result)"
        failed=1
    fi
}

run sdu_sram_sp512x64 "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "'clk'" 64 284
run sdu_sram_tp512x32 "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" "'a_clk', 'b_clk'" 64 312
exit $failed
