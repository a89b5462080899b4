# =============================================================================
# abstract.tcl  Lane LEF abstract and SS timing view
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/4_place.odb

# The view is written without the port drivers of the SDC: the top times its
# own drivers, and a driver here would be counted into every arc again.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_ss $results/${design}_ss.lib
