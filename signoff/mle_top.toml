# ==============================================================================
# mle_top.toml  Top sign-off configuration
# ==============================================================================

include = "signoff/mle_top.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/mle_top/mle_top.v"
def   = "build/mle_top/4_place.def"
gds   = "build/mle_top/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The hardened lane, from its own level's build
[[macro]]
name = "mle_lane"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mle_top_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mle_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mle_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports and the layout stitches the chains"
