# =============================================================================
# eco_timing.tcl  Worst slack of a routed stage in every mode
# =============================================================================

set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

set stage $::env(TIMING_STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_spef -name routed $results/$stage.spef
define_mode_scenes $::env(ECO_SDC_DIR) $stage routed

set file [open $::env(TIMING_FILE) w]
puts $file "stage\tscene\tsetup_ps\thold_ps"
foreach name $::scenes {
  set scene [sta::find_scene $name]
  puts $file [format "%s\t%s\t%.2f\t%.2f" $stage $name \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $file
