# =============================================================================
# cts.tcl  Clock tree, SRAM clock pins and repair at SS and FF
# =============================================================================

# Repair sees the slow and the fast corner together. Every later view and
# sign-off takes one corner at a time.
set corners {SS FF}
source [file dirname [info script]]/load.tcl

read_db $results/4_spares.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]

# -----------------------------------------------------------------------------
# Root of the tree
# -----------------------------------------------------------------------------

if {$::env(CLOCK_ROOT) eq "gate"} {
  # The gate and the flop that drives its enable move to the row under the
  # clock pin, so that the enable path and the ungated wire stay short.
  set gate NULL
  foreach iterm [$clock_net getITerms] {
    if {[string match $::env(CLOCK_GATE_MASTER) [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 40 "no clock gate on $::env(PIN_CLOCK)"
  }

  set enable_flop NULL
  set driver [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 3 && $enable_flop eq "NULL"} {incr depth} {
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set enable_flop $inst
      } else {
        set driver [[lindex [lmap input [$inst getITerms] {
          expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
      }
    }
  }

  set pin_box [[lindex [[$block findBTerm $::env(PIN_CLOCK)] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set root_y [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
  $gate setLocation [expr {$root_x - [[$gate getMaster] getWidth]}] $root_y
  if {$enable_flop ne "NULL"} {
    $enable_flop setLocation $root_x $root_y
    utl::info FLW 41 "root clock gate [$gate getName] and enable flop [$enable_flop getName] placed at the clock pin"
  }
} else {
  # A root buffer at the centre of the die takes every load of the clock pin,
  # so that the tree grows from there and the wire from the pin is one trunk.
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set root [insert_buffer -net [$clock_net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $centre_x $centre_y] -buffer_name clock_root -net_name clock_root]
  utl::info FLW 44 [format "root buffer %s at %.1f %.1f" [get_full_name $root] $centre_x $centre_y]
}
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock gates off the tree
# -----------------------------------------------------------------------------

# Each SRAM takes its clock through a gate of its own. The tree builder would
# put the gates on a macro tree clocked well before the registers that the
# SRAMs exchange data with, so their clock pins are taken off until the
# register tree stands. Each gate is placed beside its SRAM's clock pin, in
# a size that drives the pin about as fast as a leaf buffer drives its
# registers.
# Hardened lanes stay on as sinks, each with the insertion delay of its view.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin NULL
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
      set clock_pin $iterm
    }
  }
  set gate NULL
  if {$clock_pin ne "NULL"} {
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match $::env(CLOCK_GATE_MASTER) [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 53 "[$inst getName] has no clock gate of its own"
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates $gate_clock [$gate_clock getNet]
  $gate_clock disconnect
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# -----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# -----------------------------------------------------------------------------

# Each gate is fed from the tree above the leaf driver, behind the same root,
# that lies nearest to its SRAM, SRAM_CLOCK_LEVELS buffers up. The SRAM is
# then clocked ahead of the registers around it, which its inputs need for
# hold, while its read paths have time to spare.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
foreach {iterm old_net} $sram_gates {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_driver NULL
  set best_distance 1e12
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      # Only leaves of the tree that the gate was on before
      set root $net
      for {set step 0} {$step < 20} {incr step} {
        set input [lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0]
        set root [$input getNet]
        set source NULL
        foreach other [$root getITerms] {
          if {[$other isOutputSignal]} {
            set source [$other getInst]
          }
        }
        if {$root eq $old_net || $source eq "NULL" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
          break
        }
        set inst $source
      }
      if {$root ne $old_net} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_driver [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best_driver eq "NULL"} {
    utl::error FLW 42 "no leaf of [$old_net getName] for [[$iterm getInst] getName]"
  }
  set feed [[$best_driver findITerm A] getNet]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver NULL
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  $iterm connect $feed
  utl::info FLW 43 [format "%s beside its SRAM, fed from %s as leaf %s is, %.1f um from it" \
    [[$iterm getInst] getName] [$feed getName] [$best_driver getName] [expr {$best_distance / double($dbu)}]]
}

# Early and late arrival of a rising clock edge at a pin, in a scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::env(PIN_CLOCK)]
  if {![regexp $pattern $text -> early late]} {
    utl::error FLW 45 "no rising $::env(PIN_CLOCK) arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# -----------------------------------------------------------------------------
# Port registers a tree level early
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, and a port
# register clocked at that mean still missed hold by 30 ps at SS: the early
# and late derates of the whole insertion delay, the uncertainty and the
# hold time. Registers that an input port drives through buffers alone get a
# leaf of their own, one level nearer the root, behind the same gate.
proc port_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && ![string match $::env(PORT_REGISTER_SKIP) [$bterm getName]]} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set port_leaves {}
foreach inst [expr {$::env(PORT_REGISTER_MOVE) ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm D] eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  if {[port_register $inst]} {
    dict lappend port_leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set moved {}
set gates_moved {}
dict for {name registers} $port_leaves {
  set leaf [$block findNet $name]
  set leaf_driver [net_driver $leaf]
  if {$leaf_driver eq "NULL" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set gate NULL
  set driver $leaf_driver
  for {set step 0} {$step < 6 && $driver ne "NULL"} {incr step} {
    set master [[$driver getMaster] getName]
    if {[string match $::env(CLOCK_GATE_MASTER) $master]} {
      set gate $driver
      break
    }
    if {![regexp {^BUF} $master]} {
      break
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  # Behind a unit's clock gate, the gate moves a level up the tree behind a
  # buffer of its own, which is sized like a new leaf's.
  if {$gate ne "NULL" && $gate ne [$block findInst $::env(ROOT_GATE_NAME)]} {
    set gate_clock [$gate findITerm CLK]
    set gate_driver [net_driver [$gate_clock getNet]]
    if {[lsearch $gates_moved $gate] < 0 && $gate_driver ne "NULL" &&
        [regexp {^BUF} [[$gate_driver getMaster] getName]]} {
      set feed [[$gate_driver findITerm A] getNet]
      set index [expr {[llength $moved] / 4}]
      set buffer [odb::dbInst_create $block [$gate_driver getMaster] port_clock_buffer_$index]
      set net [odb::dbNet_create $block port_clock_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $gate_clock disconnect
      $gate_clock connect $net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend gates_moved $gate
      lappend moved $buffer [lindex $registers 0] [$feed getName] [llength $registers]
      utl::info FLW 56 "clock gate [$gate getName] of port registers fed from [$feed getName] through port_clock_buffer_$index"
    }
    continue
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver eq "NULL" || ![regexp {^BUF} [[$parent_driver getMaster] getName]]} {
    continue
  }
  set feed [[$parent_driver findITerm A] getNet]
  set index [expr {[llength $moved] / 4}]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] port_clock_buffer_$index]
  set net [odb::dbNet_create $block port_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  lappend moved $buffer [lindex $registers 0] [$feed getName] [llength $registers]
}
detailed_placement

# Each new leaf's buffer is sized, and fed from the tree level, that clock
# its registers nearest to PORT_REGISTER_ADVANCE ahead of the mean late
# arrival at SS, raised by PORT_CLOCK_ROUTE_OFFSET for what the routed
# wires take off the estimate. One level up was not enough once the top's tree grew a
# level: the ingest's beat registers came out 72 ps after that target, and
# their port ends took 352 hold buffers (runs/power_recovery_1.2.rst).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set scene [string tolower [lindex $corners 0]]
set route_offset [expr {[info exists ::env(PORT_CLOCK_ROUTE_OFFSET)] ? $::env(PORT_CLOCK_ROUTE_OFFSET) : 0}]
set target [expr {[mean_clock_arrival $::env(PIN_CLOCK) $scene] - $::env(PORT_REGISTER_ADVANCE) + $route_offset}]
foreach {buffer register feed count} $moved {
  set feeds [list [$block findNet $feed]]
  set driver [net_driver [lindex $feeds end]]
  while {[llength $feeds] < $::env(PORT_CLOCK_LEVELS) && $driver ne "NULL"
         && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend feeds [[$driver findITerm A] getNet]
    set driver [net_driver [lindex $feeds end]]
  }
  set input [$buffer findITerm A]
  set best {}
  foreach net $feeds {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach cell $::env(PORT_CLOCK_BUFFERS) {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      lassign [clock_arrival [get_pins [$register getName]/CLK] $scene] early late
      set error [expr {abs($late - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $cell $error $late $net]
      }
    }
  }
  lassign $best cell error late net
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  utl::info FLW 54 [format "%d port registers on %s (%s from %s), late arrival %.1f ps against %.1f" \
    $count [$buffer getName] $cell [$net getName] $late $target]
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

report_stage 5_cts_tree

# -----------------------------------------------------------------------------
# Lane clock pins against the spine's registers
# -----------------------------------------------------------------------------

# Rising-edge insertion delay of a block's clock pin in its timing view, at
# the given input slew, as the mean of the shortest and the longest path
proc view_insertion {lib pin slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set group [string range $text [string first "pin(\"$pin\")" $text] end]
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $group -> template values]} {
      utl::error FLW 48 "$lib has no ${kind}_clock_tree_path on $pin"
    }
    regexp [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"} $template] \
      $text -> index
    set xs [split $index ,]
    set ys [split $values ,]
    set i 0
    while {$i < [llength $xs] - 2 && [lindex $xs [expr {$i + 1}]] < $slew} {
      incr i
    }
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    lappend paths [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Lane registers against the mean arrival at the spine's registers, in ps,
# from the clock pin's arrival and the lane's own insertion delay
proc lane_offset {inst corner} {
  set scene [string tolower $corner]
  set master [[$inst getMaster] getName]
  set lib [string map [list %CORNER% $scene] [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *${master}_%CORNER%.lib]]
  set pin [get_pins [$inst getName]/$::env(PIN_CLOCK)]
  lassign [clock_arrival $pin $scene] early late
  set arrival [expr {($early + $late) / 2.0}]
  set insertion [view_insertion $lib $::env(PIN_CLOCK) [get_property $pin slew_max_rise]]
  set registers [mean_clock_arrival $::env(PIN_CLOCK) $scene]
  set offset [expr {$arrival + $insertion - $registers}]
  utl::info FLW 46 [format "%s %s: clock pin %.1f ps, insertion %.1f ps, spine registers %.1f ps, lane registers %+.1f ps" \
    [$inst getName] $corner $arrival $insertion $registers $offset]
  return $offset
}

# The tree builder counts a lane's insertion delay, but left the lanes' own
# registers about 25 ps ahead of the spine's at SS. A lane that is early by
# more than LANE_BALANCE_LIMIT gets a buffer in front of its clock pin, once
# for each step; one that is late stops the stage.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend lanes $inst
  }
}
foreach inst $lanes {
  set pin [$inst findITerm $::env(PIN_CLOCK)]
  for {set step 0} {$step < 4} {incr step} {
    set offset [lane_offset $inst [lindex $corners 0]]
    if {$offset > $::env(LANE_BALANCE_LIMIT)} {
      utl::error FLW 47 "[$inst getName] registers are [format %.1f $offset] ps after the spine's"
    }
    if {$offset > -$::env(LANE_BALANCE_LIMIT)} {
      break
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -load_pins [get_pins [$inst getName]/$::env(PIN_CLOCK)] -buffer_cell $::env(LANE_CLOCK_BUFFER) \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name [$inst getName]_clock_buffer -net_name [$inst getName]_clock
    detailed_placement
    estimate_parasitics -placement
  }
  foreach corner $corners {
    lane_offset $inst $corner
  }
}

# -----------------------------------------------------------------------------
# Repair at SS and FF
# -----------------------------------------------------------------------------

# Logic and pin order stay as synthesis left them, as in placement.
set_dont_use $::env(REPAIR_DONT_USE)
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
set hold_ends [report_hold_ends 5_cts $::env(HOLD_MARGIN)]
set cells_before_hold [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[repair_options hold]
report_hold_buffers 5_cts $hold_ends $cells_before_hold
buffer_bare_ports
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_scan_enable_tree

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts

save_checkpoint 5_cts
