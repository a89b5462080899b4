# ==============================================================================
# mle_top_scan_lockup.toml  Top scan entries, chains with lock-up latches
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches that the layout puts where a scan chain passes from one clock gate's flops to another's; each is transparent while its clock is low and feeds only a scan input"
