# ==============================================================================
# mle_top_flow.sdc  Top constraints for placement and repair
# ==============================================================================

# Functional timing with both test-mode pins left free, so that repair also
# sees the scan shift and memory BIST paths, hold on the chains included.
set core_period       1000
set fabric_period     2500
set ingest_delay      400
set result_delay      500
set ahb_input_delay   1100
set ahb_output_delay  1200
set scan_enable       free
set mbist_enable      free

source [file join [file dirname [info script]] mle_top.tcl]
