# ==============================================================================
# mle_top.toml  Top sign-off configuration
# ==============================================================================

include = ["signoff/mle_top.limits.toml", "signoff/mle_top_power.toml"]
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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# This entry comes first, because the first matching entry takes a crossing.
[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
to     = ["ahb_hreadyout", "ahb_hresp"]
reason = "while low, the pin forces the AHB-Lite ready high and the response low through gates alone, as a slave in reset must; no flop samples it, and the path is bounded by one fabric period"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
reason = "asserted asynchronously and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.sync_q", "u_fabric_reset_sync.sync_q"]
reason = "each domain's synchronized reset enters the other domain through a two-stage synchronizer and clears that side's half of every handshake"
