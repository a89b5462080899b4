# =============================================================================
# abstract.tcl  A level's LEF abstract and timing view of one corner
# =============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/load.tcl

set stage $::env(VIEW_STAGE)
set routed [expr {$stage ne "4_place"}]
read_db $results/$stage.odb

# The view is written without the port drivers of the SDC: the top times its
# own drivers, and a driver here would be counted into every arc again.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built $routed
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# A routed level is timed on the open timer's extraction of its final stage,
# which equals sign-off's. The router's own extraction reaches its timer only
# by way of a SPEF file, so views written straight after it had no wires: the
# lane's clock-to-output arcs came out up to 102 ps short at SS (make
# view-arcs, runs/power_recovery_1.2.rst).
source $platform/setRC.tcl
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
