# =============================================================================
# place.tcl  Global placement, repair and legalization at SS
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/3_scan.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
foreach {layer resistance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

if {$::env(POST_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

# -----------------------------------------------------------------------------
# Constraint coverage, with the scan chains in place
# -----------------------------------------------------------------------------

tee -file $results/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[file size $results/check_setup.rpt] > 0} {
  utl::error FLW 30 "check_setup found gaps in the constraints, see $results/check_setup.rpt"
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

repair_design
foreach tie_pin $::env(TIE_CELL_PINS) {
  repair_tie_fanout -separation 1.0 $tie_pin
}

detailed_placement

# -----------------------------------------------------------------------------
# Timing repair at SS
# -----------------------------------------------------------------------------

# RVT is the default threshold, so repair moves a cell to LVT only where slack
# needs it, and SLVT is left to the ECO. The margin is kept for the clock tree
# and the routes.
# Logic and pin order stay as synthesis left them, so that the placed
# netlist is proved against the RTL as quickly as the synthesized one.
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -max_passes $::env(PLACE_REPAIR_PASSES) \
  -skip_pin_swap
buffer_bare_ports
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/grid_$net.rpt
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $results/4_place_timing.rpt
file delete $report
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append {report_checks -path_delay min -group_path_count 2}
tee -file $report -append {report_wns}
tee -file $report -append {report_tns}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}

# Cells by threshold and power at SS
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set file [open $results/4_place_power.rpt w]
dict for {flavour count} $flavours {
  puts $file [format "threshold %-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $file
tee -file $results/4_place_power.rpt -append {report_power}

save_checkpoint 4_place
write_verilog $results/4_place.v
