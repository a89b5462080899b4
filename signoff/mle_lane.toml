# ==============================================================================
# mle_lane.toml  Lane partition sign-off configuration
# ==============================================================================

include = "signoff/mle_lane.limits.toml"
design  = "designs/mle_lane.json"

# The final stage unless a run judges an earlier layout (-D stage=7_base for
# release 1.0's)
[vars]
stage = "8_leakage"

[files]
synth = "build/synth/mle_lane/mle_lane.v"
def   = "build/mle_lane/$stage.def"
gds   = "build/mle_lane/final.gds"

# ------------------------------------------------------------------------------
# Released outline and pins
# ------------------------------------------------------------------------------

# Every layout since release 1.2 keeps its outline, ports and pins with their
# order. They are judged against release 1.2's final layout as rebuilt from
# its release commit.
[frozen]
start = "build/release_1.2/build/mle_lane/8_leakage.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mle_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mle_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mle_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every lane port is registered next to its pin, and the top's registers that
# face a lane sit at the spine's edge, so the lane takes 40% of the period and
# leaves 60% to the top.
[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports and the layout stitches the chains"
