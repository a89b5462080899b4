# ==============================================================================
# flat_timing.tcl  Setup and hold of the flat top, one mode and corner
# ==============================================================================

source [file dirname [info script]]/flat_design.tcl

set mode   $::env(FLAT_MODE)
set checks $::env(FLAT_CHECKS)
set report $::env(FLAT_REPORT)

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

file delete $report
tee -file $report -append {report_parasitic_annotation}
set summary {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  tee -file $report -append [list report_checks -path_delay $side -group_path_count 5 \
    -fields {slew cap fanout}]
  tee -file $report -append [list report_checks -path_delay $side -through [get_pins u_lane*/*] \
    -group_path_count 1]
  tee -variable worst [list report_worst_slack -$side -digits 2]
  tee -variable total [list report_tns -$side -digits 2]
  lappend summary "$mode $corner $check [lindex $worst end] [lindex $total end]"
}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
foreach line $summary {
  puts "SLACK $line"
}
