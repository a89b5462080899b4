# ==============================================================================
# mle_top_shift.sdc  Top constraints, scan shift mode
# ==============================================================================

# Every port takes 40% of its clock's period.
set core_period       10000
set fabric_period     10000
set ingest_delay      4000
set result_delay      4000
set ahb_input_delay   4000
set ahb_output_delay  4000
set scan_enable       1
set mbist_enable      0

source [file join [file dirname [info script]] mle_top.tcl]
