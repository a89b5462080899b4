# ==============================================================================
# flat_power.tcl  Power of the flat top from one bench run's activity
# ==============================================================================

source [file dirname [info script]]/flat_design.tcl

set activity $::env(POWER_SAIF)
set report   $::env(POWER_REPORT)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $activity
tee -variable annotation {report_activity_annotation}
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  set unannotated 0
}
set pins [expr {$annotated + $unannotated}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

tee -variable groups {report_power -format json -digits 6}
set file [open $report w]
puts $file "{\"activity\": \"$activity\", \"annotated_pins\": $annotated, \"pins\": $pins,"
puts $file " \"groups\": $groups}"
close $file
report_power
