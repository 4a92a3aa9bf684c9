#!/bin/sh
# ============================================================================
# fail_cases.sh  Bad inputs against the ECO 3 reference script
# ============================================================================

set -u

[ $# -eq 4 ] || { echo "usage: $0 RELEASE_REFERENCE TAP_NETLIST TOP_RTL WORK_FOLDER"; exit 2; }
reference=$1
tap=$2
rtl=$3
work=$4
here=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
mkdir -p "$work" || exit 2

liberty="--liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    liberty="$liberty --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# ---------------------------------------------------------------- bad copies
# Args: netlist, copy, edit, register, net or new name. An edit of a cone
# moves the first input pin of the gate that drives the register's D pin.
edit() {
    "$python" - "$here/scripts" "$@" <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
from eco1_reference import parse_instance, split_items  # noqa: E402

source, copy, kind, register, target = sys.argv[2:7]
text = open(source).read()
statements = text.split(";")
found = {}
for index, statement in enumerate(statements):
    parsed = parse_instance(statement)
    if parsed:
        found[parsed[1]] = (index, parsed[2])
if register not in found:
    sys.exit(f"edit: no register {register} in {source}")

if kind == "rename":
    index = found[register][0]
    statements[index] = statements[index].replace(register + " ", target + " ", 1)
else:
    net = found[register][1]["D"]
    gates = [name for name, (_, pins) in found.items()
             if any(pin in ("X", "Y") and net in split_items(value) for pin, value in pins.items())]
    if len(gates) != 1:
        sys.exit(f"edit: {len(gates)} drivers of {net}")
    index, pins = found[gates[0]]
    first = sorted(pin for pin in pins if pin not in ("X", "Y"))[0]
    wired = re.sub(r"\." + first + r"\([^()]*\)", lambda _: f".{first}({target} )", statements[index], count=1)
    if wired == statements[index]:
        sys.exit(f"edit: pin {first} of {gates[0]} not rewired")
    statements[index] = wired
open(copy, "w").write(";".join(statements))
print(f"edit: {kind} {register} -> {target}")
EOF
}

edit "$reference" "$work/outside_register.v" cone '\u_tap.state[0]$_DFF_PN0_' '\u_apb.read_pointer[0]' || exit 2
edit "$reference" "$work/outside_input.v" cone '\u_tap.ir_shift[1]$_DFFE_PN0P_' 'scan_en' || exit 2
edit "$reference" "$work/renamed_reference.v" rename '\u_tap.dr_shift[28]$_DFFE_PN0P_' '\u_tap.dr_spare[28]$_DFFE_PN0P_' || exit 2
edit "$tap" "$work/renamed_tap.v" rename '\ir_shift[2]$_DFFE_PN0P_' '\ir_hold[2]$_DFFE_PN0P_' || exit 2

# ---------------------------------------------------------------- cases
passed=0
failed=0

# Args: expected result, label, message a failure must give, netlist, TAP
expect() {
    want=$1
    label=$2
    message=$3
    (cd "$here" && "$python" scripts/eco3_reference.py --release "$4" --tap "$5" --rtl "$rtl" $liberty \
        --output "$work/$label.out.v") > "$work/$label.log" 2>&1
    status=$?
    if { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "$message" "$work/$label.log"; } ||
       { [ "$want" = pass ] && [ $status -eq 0 ]; }; then
        passed=$((passed + 1))
        verdict=ok
    else
        failed=$((failed + 1))
        verdict=WRONG
    fi
    echo "$verdict  expected $want  $label"
    sed 's/^/      /' "$work/$label.log" | head -2
}

expect pass good              ""                      "$reference" "$tap"
expect fail outside-register  "reach outside the TAP" "$work/outside_register.v" "$tap"
expect fail outside-input     "reach outside the TAP" "$work/outside_input.v" "$tap"
expect fail renamed-reference "registers not paired"  "$work/renamed_reference.v" "$tap"
expect fail renamed-tap       "registers not paired"  "$reference" "$work/renamed_tap.v"

echo "eco3 reference fail cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
