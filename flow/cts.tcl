# =============================================================================
# cts.tcl  Clock tree, SRAM clock pins and repair at SS and FF
# =============================================================================

# Repair sees the slow and the fast corner together. Every later view and
# sign-off takes one corner at a time.
set corners {SS FF}
source [file dirname [info script]]/load.tcl

read_db $results/4_place.odb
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
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they exchange data with. Their clock pins
# are taken off until the register tree stands. Hardened lanes stay on as
# sinks, each with the insertion delay of its timing view.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$net ne "NULL" && [sta::is_clock $pin]} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net, behind the same gate, whose driver
# lies nearest to it. With SRAM_CLOCK_BUFFER set, the pin gets a copy of that
# leaf's driver beside it instead, fed from the same net, because at the top
# the SRAMs lie up to 40 um from the leaves and two of them on one leaf broke
# the clock slew limit at its registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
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
      # Only leaves of the tree that the pin was on before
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
        set best $net
        set best_driver [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 42 "no leaf of [$old_net getName] for [[$iterm getInst] getName]"
  }
  set sram [[$iterm getInst] getName]
  if {$::env(SRAM_CLOCK_BUFFER)} {
    set buffer [odb::dbInst_create $block [$best_driver getMaster] ${sram}_clock_buffer]
    set net [odb::dbNet_create $block ${sram}_clock]
    $net setSigType CLOCK
    foreach pin [$best_driver getITerms] {
      if {[$pin isInputSignal]} {
        [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      } elseif {[$pin isOutputSignal]} {
        [$buffer findITerm [[$pin getMTerm] getName]] connect $net
      }
    }
    $iterm connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 49 [format "%s on its own copy of %s, fed from %s" \
      $sram [$best_driver getName] [[[lindex [lmap pin [$best_driver getITerms] {
        expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet] getName]]
  } else {
    $iterm connect $best
    utl::info FLW 43 [format "%s on leaf %s, %.1f um from its driver" \
      $sram [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
if {$::env(SRAM_CLOCK_BUFFER)} {
  detailed_placement
}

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

# Early and late arrival of a rising clock edge at a pin, in a scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::env(PIN_CLOCK)]
  if {![regexp $pattern $text -> early late]} {
    utl::error FLW 45 "no rising $::env(PIN_CLOCK) arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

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
