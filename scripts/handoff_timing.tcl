# ==============================================================================
# handoff_timing.tcl  Timing of one level from its hand-off views
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)

# ------------------------------------------------------------------------------
# Cells of the corner
# ------------------------------------------------------------------------------

# The kit's cell libraries and SRAM views, and for the top the hand-off
# Liberty of the lane. The SRAMs have a typical view alone, which stands in
# every corner with the SDC's derate.
# Sequential libraries come from SEQ_LIB_DIR where given: copies without the
# clock gates' arc condition, which sign-off removes too.
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_SEQ_* $lib] && [info exists ::env(SEQ_LIB_DIR)]} {
      set lib $::env(SEQ_LIB_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
}
foreach lib {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$lib.lib
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------------------

read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Recovery, removal and clock-gating checks count in the worst slack, as at
# sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

report_parasitic_annotation
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
report_units
puts "SLACK $level $mode $corner setup [worst_slack -max] hold [worst_slack -min]"
