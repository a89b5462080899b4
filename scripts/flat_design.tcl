# ==============================================================================
# flat_design.tcl  Top and lane netlists linked flat, one corner
# ==============================================================================

set platform  $::env(PLATFORM_DIR)
set corner    $::env(FLAT_CORNER)
set instances $::env(FLAT_LANES)

# ------------------------------------------------------------------------------
# Cells of the corner
# ------------------------------------------------------------------------------

# One corner a session, as sign-off times them. The SRAMs have only a typical
# view, which stands in every corner with the derate of the SDC.
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    if {[string match *_SEQ_* $lib] && [info exists ::env(SEQ_LIB_DIR)]} {
      set lib $::env(SEQ_LIB_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
}
foreach lib {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$lib.lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The lane's own netlist defines mle_lane, so each lane instance of the top
# is linked to the lane's cells and nets.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mle_top

foreach instance $instances {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "mle_lane"} {
    puts "MISS  $instance is not an instance of mle_lane"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Once both levels have their clock trees, the SDC propagates the clocks and
# counts the port budgets from the mean arrival at the registers.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_LANE_SPEF)
}
