# ==============================================================================
# mle_top_func.sdc  Top constraints, functional mode
# ==============================================================================

set core_period       1000
set fabric_period     2500
set ingest_delay      400
set result_delay      500
set ahb_input_delay   1100
set ahb_output_delay  1200
set scan_enable       0
set mbist_enable      0

source [file join [file dirname [info script]] mle_top.tcl]
