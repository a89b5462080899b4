# ==============================================================================
# mle_top.toml  Top sign-off configuration
# ==============================================================================

include  = ["signoff/mle_top.limits.toml", "signoff/mle_top_power.toml"]
design   = "design.json"
# The top's tools run on 106,000 cells with the four lanes' parasitics
patience = 3

# The lane's views: the routed lane's by default, the placed lane's for the
# early run in CI (-D lane_views=...). The stage is the final one unless a run
# judges an earlier layout (-D stage=7_base for release 1.0's).
[vars]
lane_views = "build/mle_lane/views"
stage      = "8_leakage"

[files]
synth = "build/synth/mle_top/mle_top.v"
def   = "build/mle_top/$stage.def"
gds   = "build/mle_top/final.gds"

# ------------------------------------------------------------------------------
# Released outline and pins
# ------------------------------------------------------------------------------

# Every layout since release 1.2 keeps its outline, ports and pins with their
# order. They are judged against release 1.2's final layout as rebuilt from
# its release commit.
[frozen]
start = "build/release_1.2/build/mle_top/8_leakage.def"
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

# The hardened lane, from its own level's build
[[macro]]
name = "mle_lane"
lef  = "$lane_views/mle_lane.lef"
lib  = { slow = "$lane_views/mle_lane_ss.lib", typical = "$lane_views/mle_lane_tt.lib", fast = "$lane_views/mle_lane_ff.lib" }
gds  = "build/mle_lane/final.gds"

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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tlast"]
reason = "the interface specification ties it high: every result is one beat"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches that the layout puts where a scan chain passes from one clock gate's flops to another's; each is transparent while its clock is low and feeds only a scan input"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "s_axis_tkeep[1]", "s_axis_tkeep[3]", "s_axis_tkeep[5]", "s_axis_tkeep[7]"]
reason = "registers are 32-bit words, so the two low address bits select nothing; htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); a record's presence is its even keep bit, as the interface specification defines"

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

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
reason = "asserted asynchronously and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.sync_q", "u_fabric_reset_sync.sync_q"]
reason = "each domain's synchronized reset enters the other domain through a two-stage synchronizer and clears that side's half of every handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_fabric.cfg_req_q", "u_reg_fabric.tbl_req_q", "u_reg_fabric.stat_seen_q",
          "u_reg_core.cfg_seen_q", "u_reg_core.tbl_seen_q", "u_reg_core.stat_req_q"]
stages = 4
reason = "toggle handshakes of the register block: each request and acknowledge toggle enters the other domain through a four-stage synchronizer, two stages deeper than the reset synchronizers, so that a reset on one side is seen before any toggle it changed"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_fabric.cfg_data", "u_reg_fabric.tbl_addr", "u_reg_fabric.tbl_data"]
reason = "the fabric loads the configuration word and its own copy of the table entry only on the edge that flips the request toggle, never in its reset or while it sees the core in reset, and no reset clears them, so they hold from the toggle until the core has taken the request or a reset on either side has masked it. The core captures them only on the cycle the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.stat_data", "u_reg_core.tbl_accept"]
reason = "the core loads the status snapshot only on the edge that flips its toggle, and the table answer when the request arrives, at or before the edge that flips the acknowledge. Neither is loaded in the core's reset or while the core sees the fabric in reset, and no reset clears them, so each holds from its toggle until the fabric has taken it or a reset on either side has masked it. The fabric captures them only on the cycle the synchronized toggle arrives"
