# ==============================================================================
# mle_top_eco.toml  Release 1.4 top: metal ECO on release 1.3
# ==============================================================================

include  = ["signoff/mle_top.limits.toml", "signoff/mle_top_power.toml"]
design   = "eco/design.json"
patience = 3

# The lanes are release 1.3's, and the layout is release 1.3's routed top
# after the metal ECO.
[vars]
lane_views = "build/mle_lane/views"

[files]
synth = "build/eco/synth/mle_top/mle_top.v"
def   = "build/mle_top/9_metal_eco.def"
gds   = "build/mle_top/metal_eco.gds"

# ------------------------------------------------------------------------------
# Base layers of release 1.3
# ------------------------------------------------------------------------------

# Every cell of release 1.3's routed top stays where it is, with its master,
# fill and taps included: only wires, vias and spare cells' connections change.
[frozen]
start = "build/mle_top/8_leakage.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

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
from   = ["u_reg_fabric.cfg_data", "u_reg_fabric.table_addr_q", "u_reg_fabric.table_hi_q",
          "u_reg_fabric.table_lo_q"]
reason = "the fabric holds the configuration word and the table entry from its request toggle until the acknowledge returns; the core captures them only on the cycle the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.stat_data", "u_reg_core.tbl_accept"]
reason = "the core holds the status snapshot and the table answer from its toggle until the acknowledge returns; the fabric captures them only on the cycle the synchronized toggle arrives"
