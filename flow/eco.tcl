# =============================================================================
# eco.tcl  Timing ECO on a routed level in every mode
# =============================================================================

set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

read_db $results/6_route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------

# Every mode at SS and FF, each with its plain constraints from the routed
# layout and that layout's extracted parasitics, as sign-off times them. Nets
# that repair changes are estimated from then on.
read_spef -name routed $::env(ECO_SPEF)
define_mode_scenes $::env(ECO_SDC_DIR) 6_route routed
report_stage 7_eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Nets whose pins change or move lose their wires further on.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Setup repair on a routed level changes as few cells as the router allows,
# because each changed net loses its wires.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
  {*}[repair_options eco_setup]
set hold_ends [report_hold_ends 7_eco $::env(ECO_HOLD_MARGIN)]
set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[repair_options eco_hold]
report_hold_buffers 7_eco $hold_ends $cells_before_hold
buffer_bare_ports

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 92 "[expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $touched nets rerouted"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, fill and supplies
# -----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $results/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_scan_enable_tree

save_checkpoint 7_eco
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/7_eco.v
