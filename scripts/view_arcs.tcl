# ==============================================================================
# view_arcs.tcl  A level's timing model written from its final netlist
# ==============================================================================

# Reads the kit's libraries of one corner (sequential ones from SEQ_LIB_DIR),
# the level's final netlist, its flow SDC with the clock tree built and the
# extracted SPEF, and writes the timing model to VIEW_ARCS_OUT. The same
# script runs in the open timer and in the router, so that the two writers'
# models can be compared with the committed flow's view.

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_ARCS_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $lib]} {
      set lib $::env(SEQ_LIB_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
}
foreach lib {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$lib.lib
}
read_verilog $::env(VIEW_ARCS_NETLIST)
link_design $::env(VIEW_ARCS_DESIGN)
set ::clock_tree_built 1
# As in the flow's views, the ports get no driving cell.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_ARCS_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
read_spef $::env(VIEW_ARCS_SPEF)
write_timing_model -library_name $::env(VIEW_ARCS_DESIGN)_model $::env(VIEW_ARCS_OUT)
