# =============================================================================
# route.tcl  Global and detailed routing, antennas and fill
# =============================================================================

set corners {SS FF}
source [file dirname [info script]]/load.tcl

read_db $results/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Overflow stops the stage.
global_route -congestion_report_file $results/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# Repair on the global routes, which are updated where cells changed
global_route -start_incremental
set_dont_use $::env(REPAIR_DONT_USE)
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap
set hold_ends [report_hold_ends 6_global_route $::env(HOLD_MARGIN)]
set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[repair_options hold]
report_hold_buffers 6_global_route $hold_ends $cells_before_hold
buffer_bare_ports
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so the check finds none and
# no diode cell is set. A kit with rules gets diodes where the check fails.
set antennas [check_antennas -report_file $results/6_antenna.rpt]
if {$antennas > 0 && $::env(ANTENNA_DIODE_CELL) ne ""} {
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin 30
  detailed_placement
  set antennas [check_antennas -report_file $results/6_antenna.rpt]
}
utl::info FLW 80 "$antennas nets break the antenna rules after global route"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $results/6_route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# Decap cells are left out, because cells added after routing can break the
# spacing to the wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_scan_enable_tree

# Timing on extracted wires follows in the ECO stage, which extracts this
# layout in the open timer as sign-off does.
save_checkpoint 6_route
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/6_route.v
