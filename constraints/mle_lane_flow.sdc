# ==============================================================================
# mle_lane_flow.sdc  Lane constraints for placement and repair
# ==============================================================================

# Functional timing with both test-mode pins left free, so that repair also
# sees the scan shift and memory BIST paths, hold on the chains included.
set core_period  1000
set port_delay   600
set scan_enable  free
set mbist_enable free

source [file join [file dirname [info script]] mle_lane.tcl]
