# =============================================================================
# func_eco.tcl  Functional ECO of release 1.1 on a routed level
# =============================================================================

set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

read_db $results/7_base.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
read_spef -name routed $::env(ECO_SPEF)
define_mode_scenes $::env(ECO_SDC_DIR) 7_base routed

# -----------------------------------------------------------------------------
# Nets of the patch's inputs
# -----------------------------------------------------------------------------

# A source is {register NAME} or {port NAME}. A register's QN carries the
# complement of its value, its Q the value. Returns {net polarity}, where
# polarity 1 means the net carries the source's value.
proc source_net {block source} {
  lassign $source kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 120 "ECO source port $name not found"
    }
    return [list [$bterm getNet] 1]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 121 "ECO source register $name not found"
  }
  foreach {pin polarity} {QN 0 Q 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $polarity]
    }
  }
  utl::error FLW 122 "ECO source register $name has no connected output"
}

# Every net that a source reaches through buffers and inverters, with its
# polarity
proc polarity_nets {block source} {
  set found {}
  set queue [list [source_net $block $source]]
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item net polarity
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] [list $net $polarity]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        set flip [string match INV* $master]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$polarity ^ $flip}]]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# Driver location of a net: its output pin's cell, or its port
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The net of a source with the wanted polarity whose driver is nearest to a
# point, or an empty string
proc nearest_net {nets polarity x y} {
  set best ""
  set best_distance 0
  dict for {name item} $nets {
    lassign $item net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    lassign [driver_xy $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# Each engine's operation now also needs its reset released. At the wrapper's
# macro pins, whose BIST select is SELECT, that is
#   pin = old & (!SELECT | RESET)
# for the enable and the write enable, one OA21 at each pin. In functional
# mode (SELECT low) every pin keeps its function.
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

set before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set inverter_master [[ord::get_db] findMaster $::env(ECO_INVERTER_CELL)]
set select_nets [polarity_nets $block $::env(ECO_BIST_SELECT)]
set reset_nets [polarity_nets $block $::env(ECO_BIST_RESET)]
set new_cells {}
set select_inverter ""

foreach sram $::env(ECO_SRAMS) {
  set macro [$block findInst $sram]
  if {$macro eq "NULL"} {
    utl::error FLW 123 "ECO SRAM $sram not found"
  }
  foreach pin $::env(ECO_SRAM_PINS) {
    set iterm [$macro findITerm $pin]
    set old_net [$iterm getNet]
    lassign [lrange [$iterm getAvgXY] 1 2] x y

    # Complement of the select: an existing net, else one inverter for all
    set select_n [nearest_net $select_nets 0 $x $y]
    if {$select_n eq ""} {
      if {$select_inverter eq ""} {
        set select_net [nearest_net $select_nets 1 $x $y]
        set select_inverter [odb::dbInst_create $block $inverter_master eco_bist_select_inv]
        set select_n [odb::dbNet_create $block eco_bist_select_n]
        [$select_inverter findITerm A] connect $select_net
        [$select_inverter findITerm Y] connect $select_n
        $select_inverter setLocation [expr {int($x)}] [expr {int($y)}]
        $select_inverter setPlacementStatus PLACED
        lappend new_cells $select_inverter
        dict set select_nets [$select_n getName] [list $select_n 0]
      } else {
        set select_n [[$select_inverter findITerm Y] getNet]
      }
    }
    set reset [nearest_net $reset_nets 1 $x $y]
    if {$reset eq ""} {
      utl::error FLW 124 "no net carries the BIST reset's value"
    }

    set name eco_bist_[string map {. _} $sram]_$pin
    set gate [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    $iterm disconnect
    $iterm connect $net
    [$gate findITerm Y] connect $net
    [$gate findITerm $::env(ECO_GATE_OLD)] connect $old_net
    [$gate findITerm $::env(ECO_GATE_SELECT_N)] connect $select_n
    [$gate findITerm $::env(ECO_GATE_RESET)] connect $reset
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend new_cells $gate
    utl::info FLW 125 "$sram/$pin: [$gate getName] on [$old_net getName], select_n [$select_n getName], reset [$reset getName]"
  }
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Fill is taken out only around the new cells, and every other cell is
# locked, so that legalization puts the new cells in free sites next to
# their pins and moves nothing else.
set window [expr {int($::env(ECO_FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
set removed_fill 0
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
        && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
  utl::info FLW 126 "[$cell getName] placed at [$cell getLocation]"
}
utl::info FLW 127 "$removed_fill fill cells removed around [llength $new_cells] new cells"

# -----------------------------------------------------------------------------
# Timing of the changed paths
# -----------------------------------------------------------------------------

# Repair runs only if a path through a new cell misses; every other end met
# its margins in the base layout. Slack is in the libraries' unit (ps).
proc worst_through {cells delay} {
  set worst 1e9
  foreach cell $cells {
    set pin [get_pins [$cell getName]/Y]
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
estimate_parasitics -placement
set setup [worst_through $new_cells max]
set hold [worst_through $new_cells min]
utl::info FLW 128 [format "paths through the new cells: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
    {*}[repair_options eco_setup]
}
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[repair_options eco_hold]
}

# -----------------------------------------------------------------------------
# Route of the changed nets, fill and supplies
# -----------------------------------------------------------------------------

set after [net_pins $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
utl::info FLW 129 "[llength $touched] nets routed again: [lsort $touched]"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $results/8_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_scan_enable_tree

# Nothing but the new cells and fill may differ from the base.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] ne [list $master [$inst getLocation]]} {
      utl::error FLW 130 "$name changed in the ECO: [dict get $cells_before $name] to $master [$inst getLocation]"
    }
  } else {
    incr added
  }
}
utl::info FLW 131 "$added cells added"

save_checkpoint 8_eco
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/8_eco.v
