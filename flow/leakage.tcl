# =============================================================================
# leakage.tcl  Threshold recovery on the routed level
# =============================================================================

set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

read_db $results/7_eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef -name routed $::env(ECO_SPEF)
define_mode_scenes $::env(ECO_SDC_DIR) 7_eco routed
report_stage 8_leakage_before
foreach scene $::scenes {
  set handle [sta::find_scene $scene]
  set setup_start($scene) [expr {[sta::worst_slack_scene $handle max] * 1e12}]
  set hold_start($scene) [expr {[sta::worst_slack_scene $handle min] * 1e12}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_floor  $::env(LEAKAGE_HOLD_FLOOR)

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# Slack in ps through a cell, the worst of its pins over every scene
proc cell_slack {cell minmax} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$minmax]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock tree, the registers and the cells that the flow holds keep their
# threshold. A register's clock pin load sets its leaf's delay, so a swap
# would move the clock arrival of every register on that leaf.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
      return 1
    }
  }
  return 0
}

proc higher_threshold {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return {}
}

# Same outline and same pins, so that nothing moves and no wire changes
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  set pins {}
  foreach mterm [$old getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach mterm [$new getMTerms] {
    set index [lsearch -exact $pins [$mterm getName]]
    if {$index < 0} {
      return 0
    }
    set pins [lreplace $pins $index $index]
  }
  return [expr {[llength $pins] == 0}]
}

# At the top, the paths into and out of the lanes are timed through the
# lanes' views, and flat timing read a lane's scan-out path 30 ps worse than
# the top did once the top's repeaters on it had been swapped. Their cells keep
# their threshold.
set kept_cells {}
if {[info exists ::env(LEAKAGE_KEEP_BLOCK_PATHS)] && $::env(LEAKAGE_KEEP_BLOCK_PATHS)} {
  set block_inputs {}
  set block_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input"} {
          lappend block_inputs $pin
        } else {
          lappend block_outputs $pin
        }
      }
    }
  }
  foreach cell [concat [get_fanin -to $block_inputs -flat -only_cells] \
                  [get_fanout -from $block_outputs -flat -only_cells]] {
    dict set kept_cells [get_full_name $cell] 1
  }
  utl::info FLW 126 "[dict size $kept_cells] cells on paths into and out of the lanes keep their threshold"
}

proc candidates {flavour} {
  set list {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::kept_cells [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$flavour $master] || [string match FILLER* $master]
        || [string match TAPCELL* $master] || [string match ICG* $master]
        || [$inst isDoNotTouch] || [on_clock $inst]} {
      continue
    }
    set new [higher_threshold $master]
    set new_master [$::db findMaster $new]
    if {$new_master eq "NULL" || [get_lib_cells -quiet */$new] eq ""
        || ![same_footprint [$inst getMaster] $new_master]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    lappend list [list [cell_slack $cell max] [$inst getName] $new]
  }
  return [lsort -real -decreasing -index 0 $list]
}

# Every cell of the lowest threshold with its slack before recovery
set file [open $results/8_leakage_slvt.tsv w]
puts $file "cell\tmaster\tsetup_ps\thold_ps"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master] && ![string match FILLER* $master]} {
    set cell [get_cells [$inst getName]]
    puts $file [format "%s\t%s\t%.2f\t%.2f" [$inst getName] $master [cell_slack $cell max] [cell_slack $cell min]]
  }
}
close $file

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# A swap also slows the output transition of every cell that it drives, since
# the timer carries the slowest input's transition to a cell's output. So each
# swap is timed at once on the pins of the cell and of the cells that it
# drives, and taken back if setup slack falls under the floor there, or hold
# slack under the floor and under what it was.
proc reach {cell} {
  set cells [list $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend cells [get_cells -of_objects $load]
    }
  }
  return $cells
}

proc reach_slack {cells minmax} {
  set worst 1e9
  foreach cell $cells {
    set worst [expr {min($worst, [cell_slack $cell $minmax])}]
  }
  return $worst
}

proc swap_pass {flavour} {
  set swapped [dict create]
  set kept 0
  foreach entry [candidates $flavour] {
    lassign $entry slack name new
    if {$slack < $::setup_floor} {
      break
    }
    set cell [get_cells $name]
    set old [get_property $cell ref_name]
    set cells [reach $cell]
    set hold_before [reach_slack $cells min]
    replace_cell $cell [get_lib_cells */$new]
    set setup [reach_slack $cells max]
    set hold [reach_slack $cells min]
    if {$setup < $::setup_floor || ($hold < $::hold_floor && $hold < $hold_before)} {
      replace_cell $cell [get_lib_cells */$old]
      incr kept
    } else {
      dict set swapped $name $old
    }
  }
  utl::info FLW 120 "[dict size $swapped] cells of threshold $flavour swapped, $kept taken back"
  return $swapped
}

# Ends under a floor after a pass, and the swapped cells on their paths or
# driving a cell of their paths
proc failing_swaps {names} {
  set undo {}
  foreach {minmax floor} [list max $::setup_floor min $::hold_floor] {
    foreach path [find_timing_paths -path_delay $minmax -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr {$floor - 0.001}]] {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set suspects [list [get_full_name $cell]]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            lappend suspects [get_full_name [get_cells -of_objects $driver]]
          }
        }
        foreach inst $suspects {
          if {[dict exists $names $inst]} {
            dict set undo $inst [dict get $names $inst]
          }
        }
      }
    }
  }
  return $undo
}

proc report_worst {label} {
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    utl::info FLW 121 [format "%s %s: setup %.2f ps, hold %.2f ps" $label $scene \
      [expr {[sta::worst_slack_scene $handle max] * 1e12}] [expr {[sta::worst_slack_scene $handle min] * 1e12}]]
  }
}

set total 0
foreach flavour {SL L} {
  set swapped [swap_pass $flavour]
  report_worst "after the $flavour pass"
  set undo [failing_swaps $swapped]
  while {[dict size $undo] > 0} {
    dict for {name old} $undo {
      replace_cell [get_cells $name] [get_lib_cells */$old]
    }
    utl::info FLW 122 "[dict size $undo] swaps taken back on paths under a floor"
    set swapped [dict remove $swapped {*}[dict keys $undo]]
    set undo [failing_swaps $swapped]
  }
  report_worst "after the $flavour pass and its corrections"
  incr total [dict size $swapped]
}

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

# The damaged-input test of the check below moves one cell by its width
if {[info exists ::env(LEAKAGE_TEST_MOVE)] && $::env(LEAKAGE_TEST_MOVE) ne ""} {
  set inst [$block findInst $::env(LEAKAGE_TEST_MOVE)]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

set moved 0
foreach inst [$block getInsts] {
  if {[dict get $locations [$inst getName]] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $locations]} {
  utl::error FLW 123 "$moved cells moved or the cell count changed in threshold recovery"
}
utl::info FLW 124 "$total cells moved to a higher threshold, none placed or routed again"

# Ends that start under a floor may move by a fraction of a ps, through the
# output transitions of swapped cells two stages away.
report_stage 8_leakage
foreach scene $::scenes {
  set handle [sta::find_scene $scene]
  if {[sta::worst_slack_scene $handle max] * 1e12 < min($setup_floor, $setup_start($scene)) - 0.5
      || [sta::worst_slack_scene $handle min] * 1e12 < min($hold_floor, $hold_start($scene)) - 0.5} {
    utl::error FLW 125 "$scene ends under a floor after threshold recovery"
  }
}

save_checkpoint 8_leakage
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/8_leakage.v
