#!/bin/sh
# ============================================================================
# eqcheck.sh  Proves the placed netlist equal to the RTL
# ============================================================================
set -eu

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
build=$(realpath "$BUILD_DIR")
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/inputs"

# The slow views, from the flow platform where it has them, as synthesis reads them
platform=$(realpath "$FLOW_HOME")/platforms/ihp-sg13g2/lib
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib
$platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# Golden: the RTL as word-level cells, without the scan outputs
lib_args=""
liberty=""
for lib in $libs; do
    cp "$lib" "$work/inputs/"
    lib_args="$lib_args --lib $lib"
    liberty="$liberty${liberty:+, }'inputs/$(basename "$lib")'"
done
$SYNTH_EXE ref --top sdu $lib_args --remove-port scan_out -o "$work/inputs/ref.v" $RTL_FILES

# Candidate: the placed netlist, with scan_out turned into an inner net
python3 - "$build/3_place.v" "$work/inputs/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end], count=1)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", text[head_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PYTHON

# Synthesis stages guide the search
cp -r "$build/1_synth.stages" "$work/inputs/stages"

sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" tools/eqcheck.yaml > "$work/job.yaml"
cd "$work"
$EQCHECK_EXE --config job.yaml
