# The power load is a variant: the all-fail burst (load = burst) or the
# parallel MBIST A pass (-D load=mbist), each in a window of its own
include = ["signoff/sdu_150.limits.toml", "signoff/sdu_power_$load.toml"]

# The 150 MHz speed grade (release 2.1): release 1.0's RTL and bench with
# ECO 1's two patches, the grade's IDCODE and the RTL mends, built from RTL
# to GDS by the flow with the grade's settings
design = "eco/sdu_150/design.json"

[vars]
load = "burst"
dir = "build/sdu_150"

[files]
synth = "$dir/1_synth.v"
def = "$dir/6_final.def"
gds = "$dir/6_final.gds"

# The single-port SRAM's views come from the kit, whose Liberty gives the
# read data's load limit in the library's own unit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"


# ---------------------------------------------------------------- place in the chip
# The grade is a second macro for the same place in the chip: its die,
# ports, pin shapes and pin order are release 1.3's
[frozen]
start = "build/sdu_eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes either macro, release 1.3 or the grade, in the same place"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/sdu_150/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_150/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sdu_150/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sdu_150/tap.sdc"]

# ---------------------------------------------------------------- ports
# Every port is driven by a mid-size buffer and loads 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# In scan shift the functional ports keep the budgets of functional use, so
# that the pin registers and output registers stay timed at the shift clock
[[timing.port]]
name = "chain_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The tester drives and samples the scan ports with 40% of the clk period:
# 16 ns in shift, 3.333 ns in the other modes
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is low in functional use"

# ---------------------------------------------------------------- structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or clock-tree column"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no writable field lies above bit 15"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n", "trst_n"]
reason = "asynchronous resets, released by two-stage reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_apb.log_alive", "u_capture.log_alive", "u_tap.mbist_mode"]
reason = "either side's log reset and MBIST mode reset the log through its own synchronizers; MBIST mode also enters each core domain through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_slice[*].u_slice.bist_fail", "u_apb.bist_fail", "u_apb.read_gray", "u_apb.request", "u_capture.bist_fail", "u_capture.write_gray", "u_mbist_a.done", "u_mbist_b.done", "u_mbist_a.busy", "u_mbist_b.busy", "u_mbist_a.active", "u_mbist_b.ack", "u_regs.acknowledge", "u_regs.bridge_up", "u_tap.mbist_start"]
reason = "single flags, Gray-coded log pointers and bridge handshake levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "bridge request, without reset, loaded only while its request level is low and held while it crosses"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "bridge response, held while its acknowledge level crosses"

[[crossing]]
scheme = "other"
from = ["u_mbist_a.selected"]
reason = "macro select of the A pass, without reset, held from its start until the B pass has ended and returned the A done level; the B pass samples it one register after the synchronized end of the A pass"

[[crossing]]
scheme = "static"
from = ["u_tap.mbist_select"]
reason = "macro select is written with START and held in the TAP; the A pass takes it with the synchronized START edge"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode"]
reason = "scan mode is set through the TAP before the tester stops the functional clocks"
