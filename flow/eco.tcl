# =============================================================================
# eco.tcl  Timing ECO on a routed level from sign-off parasitics
# =============================================================================

set corners {SS FF}
source [file dirname [info script]]/load.tcl

read_db $results/6_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The parasitics of the last sign-off run serve only if that run read this
# very layout, which its report names by hash. The timer passes over nets of
# a SPEF that the design lacks, so a run on another layout would go unnoticed.
# Without such a run, the wires are extracted here.
set spef_dir $::env(ECO_PARASITICS)
set report [file join [file dirname $spef_dir] report.json]
set same_layout 0
if {[file exists $report] && [file exists $spef_dir/[lindex $corners 0].spef]} {
  set file [open $report]
  set text [read $file]
  close $file
  set hash [lindex [exec sha256sum $results/6_route.def] 0]
  set same_layout [expr {[string first "\"$hash\"" $text] >= 0}]
}
if {$same_layout} {
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef_dir/$corner.spef
  }
  utl::info FLW 90 "sign-off parasitics of this layout read from $spef_dir"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  utl::info FLW 91 "no sign-off run on this layout in [file dirname $spef_dir], wires extracted here"
}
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

# Without -few_cells, setup repair before detailed routing sizes every cell
# for area as well, which reroutes most nets of a routed level.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves \
  -skip_buffer_removal -few_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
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

# -----------------------------------------------------------------------------
# Reports on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
