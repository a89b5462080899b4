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

# -----------------------------------------------------------------------------
# Hold into SRAM pins
# -----------------------------------------------------------------------------

# Hold ends into SRAM pins are brought to ECO_SRAM_HOLD_MARGIN, above the
# general hold margin. First the cells on each such path take a slower
# threshold of the same outline, or a smaller drive of the same cell, where
# the setup slack through them and the cells that they drive stays at the
# setup margin, no slew or load limit is broken, and the hold slack of every
# path through the cells that drive them does not fall under the margin;
# only what remains gets hold buffers. Returns the classes of the ends that
# were under the margin, for the buffer count.

# Worst slack in ps over the pins of the cells, over every scene
proc cells_slack {cells minmax} {
  set worst 1e9
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_$minmax]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The cell and the cells that it drives, and the cells that drive it
proc loads_of {cell} {
  set cells [list $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend cells [get_cells -of_objects $load]
    }
  }
  return $cells
}
proc drivers_of {cell} {
  set cells {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[get_cells -quiet -of_objects $driver] ne ""} {
        lappend cells [get_cells -of_objects $driver]
      }
    }
  }
  return $cells
}

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

# Masters of the same cell family and pins that the flow may use: every drive
# at the cell's own threshold or a slower one
proc hold_alternatives {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive vt]} {
    return {}
  }
  set rank {SL 0 L 1 R 2}
  set list {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || $name eq [$master getName] || $name in $list
        || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name -> other_vt]
        || [dict get $rank $other_vt] < [dict get $rank $vt]
        || [pin_names $other] ne [pin_names $master]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend list $name
    }
  }
  return $list
}

proc end_hold {end} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to $end -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc sram_hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend ends $path
    }
  }
  return $ends
}

proc sram_hold_repair {margin} {
  set block [ord::get_db_block]
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set changed 0
  set ends [sram_hold_ends $margin]
  utl::info FLW 132 "[llength $ends] hold ends into SRAM pins under [format %.1f $margin] ps"
  foreach path $ends {
    set end [get_property $path endpoint]
    set cells {}
    set seen {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [sram_on_clock $inst]} {
        continue
      }
      lappend cells $cell
    }
    set slack [end_hold $end]
    foreach cell $cells {
      if {$slack >= $margin} {
        break
      }
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      set old [[$inst getMaster] getName]
      set affected [concat [loads_of $cell] [drivers_of $cell]]
      set side {}
      foreach driver [drivers_of $cell] {
        lappend side {*}[loads_of $driver]
      }
      set side_hold [cells_slack $side min]
      # Of the changes that reach the margin the one that slows the path
      # least, else the one that slows it most
      set best [list $old $slack]
      foreach new [hold_alternatives [$inst getMaster]] {
        replace_cell $cell [get_lib_cells */$new]
        set hold [end_hold $end]
        if {$hold > $slack && [cells_slack $affected max] >= $setup_margin
            && [cells_slack $side min] >= min($side_hold, $margin)
            && [sta::max_slew_violation_count] <= $slews
            && [sta::max_capacitance_violation_count] <= $caps} {
          set best_hold [lindex $best 1]
          if {($hold >= $margin && ($best_hold < $margin || $hold < $best_hold))
              || ($hold < $margin && $best_hold < $margin && $hold > $best_hold)} {
            set best [list $new $hold]
          }
        }
        replace_cell $cell [get_lib_cells */$old]
      }
      if {[lindex $best 0] ne $old} {
        replace_cell $cell [get_lib_cells */[lindex $best 0]]
        utl::info FLW 133 [format "%s: %s to %s for %s, hold %.2f to %.2f ps" $name $old [lindex $best 0] \
          [get_full_name $end] $slack [lindex $best 1]]
        set slack [lindex $best 1]
        incr changed
      }
    }
  }
  utl::info FLW 134 "$changed cells changed for hold into SRAM pins"
  set classes {}
  set late [sram_hold_ends $margin]
  if {[llength $late] > 0} {
    set classes [report_hold_ends 7_eco_sram $margin]
    repair_timing -hold -hold_margin $margin {*}[repair_options eco_hold]
  }
  utl::info FLW 135 "[llength $late] hold ends into SRAM pins left for hold buffers"
  return $classes
}

# A cell whose pins carry a clock
proc sram_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
      return 1
    }
  }
  return 0
}

remove_fillers
set before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Port clock leaves on the routed wires
# -----------------------------------------------------------------------------

# The tree stage sizes each port registers' leaf buffer on estimated wires
# (cts.tcl), and on the routed top of release 1.3's trial the ingest's beat
# registers came out 75 ps before the registers' mean at SS, over the port
# skew limit (runs/spare_cells_1.3.rst). Each leaf buffer whose registers lie
# more than PORT_SKEW_GUARD from the mean at SS is sized again on the routed
# parasitics, to the drive that brings its registers nearest the tree
# stage's target, PORT_REGISTER_ADVANCE before the mean, among the drives
# that keep them within the guard. Arrivals are the
# mean of the early and the late arrival, as the port budgets take them.
proc clock_midpoint {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::env(PIN_CLOCK)]
  if {![regexp $pattern $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the clock pins of the registers of PIN_CLOCK, spares aside
proc mean_arrival {scene} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set arrival [clock_midpoint [get_pins [$inst getName]/CLK] $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# Clock pins of the registers behind a leaf buffer, through clock gates and
# the tree's buffers
proc leaf_registers {buffer} {
  set pins {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match $::env(CLOCK_GATE_MASTER) [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc leaf_spread {pins mean scene} {
  set worst 0.0
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_midpoint $pin $scene]
    if {$arrival eq ""} {
      utl::error FLW 136 "no rising $::env(PIN_CLOCK) arrival at [get_full_name $pin]"
    }
    set worst [expr {max($worst, abs($arrival - $mean))}]
    set sum [expr {$sum + $arrival}]
  }
  return [list $worst [expr {$sum / [llength $pins]}]]
}

if {[info exists ::env(PORT_SKEW_GUARD)] && $::env(PORT_SKEW_GUARD) ne ""} {
  set scene [lindex $::scenes [lsearch -glob $::scenes *_SS]]
  set mean [mean_arrival $scene]
  set target [expr {$mean - $::env(PORT_REGISTER_ADVANCE)}]
  foreach buffer [$block getInsts] {
    if {![string match port_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set pins [leaf_registers $buffer]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [leaf_spread $pins $mean $scene] worst group
    set original [[$buffer getMaster] getName]
    if {$worst <= $::env(PORT_SKEW_GUARD)} {
      utl::info FLW 137 [format "%s: %d registers within %.1f ps of the mean %.1f ps" \
        [$buffer getName] [llength $pins] $worst $mean]
      continue
    }
    $buffer setDoNotTouch 0
    set best {}
    foreach cell $::env(PORT_CLOCK_BUFFERS) {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$cell] 0]
      lassign [leaf_spread $pins $mean $scene] cell_worst cell_group
      set error [expr {abs($cell_group - $target)}]
      set over [expr {$cell_worst > $::env(PORT_SKEW_GUARD)}]
      if {$best eq "" || $over < [lindex $best 4] || ($over == [lindex $best 4] && $error < [lindex $best 1])} {
        set best [list $cell $error $cell_worst $cell_group $over]
      }
    }
    lassign $best cell error cell_worst cell_group over
    replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$cell] 0]
    utl::info FLW 138 [format "%s: %d registers from %.1f to %.1f ps (%s to %s), farthest %.1f to %.1f ps from the mean %.1f ps" \
      [$buffer getName] [llength $pins] $group $cell_group $original $cell $worst $cell_worst $mean]
  }
}

# Setup repair on a routed level changes as few cells as the router allows,
# because each changed net loses its wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
  {*}[repair_options eco_setup]
set hold_ends [report_hold_ends 7_eco $::env(ECO_HOLD_MARGIN)]
set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[repair_options eco_hold]
if {[info exists ::env(ECO_SRAM_HOLD_MARGIN)] && $::env(ECO_SRAM_HOLD_MARGIN) ne ""} {
  set hold_ends [dict merge $hold_ends [sram_hold_repair $::env(ECO_SRAM_HOLD_MARGIN)]]
}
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
