# =============================================================================
# stage_timing.tcl  Timing of a routed stage on its extraction
# =============================================================================

# Every mode at SS and FF, on the stage's extracted parasitics and plain
# constraints, as the ECO times them. TIMING_THROUGH names a file whose
# second column lists cells: the worst paths through each are reported too.
set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

set stage $::env(TIMING_STAGE)
read_db $results/$stage.odb
read_spef -name final $results/$stage.spef
define_mode_scenes $results/sdc $stage final
report_stage ${stage}_final

if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  set report $results/${stage}_final_paths.rpt
  file delete $report
  set file [open $::env(TIMING_THROUGH)]
  gets $file
  while {[gets $file line] >= 0} {
    set cell [lindex [split $line \t] 1]
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    tee -file $report -append [list report_checks -through $pin -path_delay max -fields {slew cap fanout}]
    tee -file $report -append [list report_checks -through $pin -path_delay min]
  }
  close $file
}
