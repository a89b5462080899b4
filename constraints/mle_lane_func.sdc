# ==============================================================================
# mle_lane_func.sdc  Lane constraints, functional mode
# ==============================================================================

set core_period  1000
set port_delay   600
set scan_enable  0
set mbist_enable 0

source [file join [file dirname [info script]] mle_lane.tcl]
