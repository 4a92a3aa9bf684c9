# The power load is a variant: the all-fail burst (load = burst) or the
# parallel MBIST A pass (-D load=mbist), each in a window of its own
include = ["signoff/sdu.limits.toml", "signoff/sdu_power_$load.toml"]

design = "design.json"

[vars]
load = "burst"

[files]
synth = "build/sdu/1_synth.v"
def = "build/sdu/6_final.def"
gds = "build/sdu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"


# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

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

# ---------------------------------------------------------------- scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is low in functional use"
