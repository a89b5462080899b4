# ==============================================================================
# mle_lane_shift.sdc  Lane constraints, scan shift mode
# ==============================================================================

set core_period  10000
set port_delay   4000
set scan_enable  1
set mbist_enable 0

source [file join [file dirname [info script]] mle_lane.tcl]
