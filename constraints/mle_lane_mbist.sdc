# ==============================================================================
# mle_lane_mbist.sdc  Lane constraints, memory BIST mode
# ==============================================================================

set core_period  1000
set port_delay   600
set scan_enable  0
set mbist_enable 1

source [file join [file dirname [info script]] mle_lane.tcl]
