# =============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# =============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set misses 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc judge {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "MISS  %-28s %s" $name $detail]
    incr ::misses
  }
}

# Area of the union of boxes {x0 y0 x1 y1}, by cutting the plane on every edge
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1

# A DEF carries no core box, so the core comes from the die and the margin.
lassign $::env(CORE_MARGIN) margin_x margin_y
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
set level $::env(DESIGN_NAME)

# =============================================================================
# Settings
# =============================================================================

set top_layer [dict get {mle_lane M6 mle_top M7} $level]
judge [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layer_setting \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $top_layer"
judge [expr {$::env(SCAN_ENABLE) eq "test_scan_en"}] scan_enable_setting \
  "SCAN_ENABLE $::env(SCAN_ENABLE)"
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
judge [expr {$halo_x > 0 && $halo_y > 0}] halo_setting "MACRO_PLACE_HALO $halo_x $halo_y"
if {$level eq "mle_lane"} {
  judge [expr {$::env(CORE_UTILIZATION) == 56}] utilization_setting \
    "CORE_UTILIZATION $::env(CORE_UTILIZATION), target 56"
  judge [expr {$::env(PDN_PIN_LAYER) eq "M6"}] supply_pin_setting "PDN_PIN_LAYER $::env(PDN_PIN_LAYER)"
}

# =============================================================================
# Macros and keep-outs
# =============================================================================

set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
}

# Keep-out of each macro: its box grown by the halo, clipped to the core
set keepouts {}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of $blockage]
}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keepout [list [expr {max($core_x0, $x0 - $halo_x)}] [expr {max($core_y0, $y0 - $halo_y)}] \
                    [expr {min($core_x1, $x1 + $halo_x)}] [expr {min($core_y1, $y1 + $halo_y)}]]
  lappend keepouts $keepout
  set covered 0
  foreach box $blockages {
    lassign $box b0 c0 b1 c1
    lassign $keepout k0 l0 k1 l1
    if {$b0 <= $k0 + 0.001 && $c0 <= $l0 + 0.001 && $b1 >= $k1 - 0.001 && $c1 >= $l1 - 0.001} {
      set covered 1
    }
  }
  judge $covered keepout/[$inst getName] [format "%.2f %.2f %.2f %.2f" {*}$keepout]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/[$inst getName] \
    [$inst getPlacementStatus]
}

# Every macro inside the core, on the site grid and clear of the others
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 &&
                    $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}]
  set on_grid [expr {abs($x0 / 0.054 - round($x0 / 0.054)) < 0.01}]
  set overlaps {}
  foreach other $macros {
    lassign [box_of $other] u0 v0 u1 v1
    if {$other ne $inst && $x0 < $u1 - 0.001 && $u0 < $x1 - 0.001 && $y0 < $v1 - 0.001 && $v0 < $y1 - 0.001} {
      lappend overlaps [$other getName]
    }
  }
  judge [expr {$inside && $on_grid && [llength $overlaps] == 0}] legal/[$inst getName] \
    [format "at %.3f %.3f, inside core %d, on site grid %d, overlaps {%s}" $x0 $y0 $inside $on_grid $overlaps]
}

set intruders 0
foreach inst $cells {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout k0 l0 k1 l1
    if {$x0 < $k1 - 0.001 && $k0 < $x1 - 0.001 && $y0 < $l1 - 0.001 && $l0 < $y1 - 0.001} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] keepouts_clear "$intruders cells inside a keep-out"

set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $keepouts]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$level eq "mle_lane"} {
  # The routed lane must reach 56%; placement comes before the tree and
  # routing repair, so it may sit up to six points below.
  judge [expr {$utilization <= 56.0 && $utilization >= 50.0}] utilization \
    [format "%.1f%% (cells %.1f um2 over %.1f um2), placed window 50 to 56" $utilization $cell_area $free_area]
} else {
  puts [format "INFO  %-28s %.1f%% (cells %.1f um2 over %.1f um2)" utilization $utilization $cell_area $free_area]
}

# Side of a macro on which its pins lie: the clock pin stands for all
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign [box_of [$inst findITerm clk]] p0 q0 p1 q1
  return [expr {($p0 + $p1) / 2.0 < ($x0 + $x1) / 2.0 ? "west" : "east"}]
}

if {$level eq "mle_lane"} {
  set centre [expr {($core_x0 + $core_x1) / 2.0}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    set column [expr {($x0 + $x1) / 2.0 < $centre ? "west" : "east"}]
    set orient [$inst getOrient]
    if {$column eq "west"} {
      judge [expr {$orient eq "MY" && abs($x0 - $core_x0) < 0.054}] column/[$inst getName] "west, $orient, x $x0"
    } else {
      judge [expr {$orient eq "R0" && abs($x1 - $core_x1) < 0.054}] column/[$inst getName] "east, $orient, x $x1"
    }
    set facing [expr {$column eq "west" ? "east" : "west"}]
    judge [expr {[pin_side $inst] eq $facing}] pins_face/[$inst getName] "pins on the [pin_side $inst] edge"
    if {$master eq "fakeram7_128x64"} {
      judge [expr {$core_y1 - $y1 < 0.1}] port_edge/[$inst getName] "top at $y1, core top $core_y1"
    } else {
      set above 0
      foreach other $macros {
        lassign [box_of $other] u0 v0 u1 v1
        if {[[$other getMaster] getName] eq "fakeram7_128x64" && abs($u0 - $x0) < 0.1 && $v0 >= $y1} {
          set above 1
        }
      }
      judge $above beyond_buffer/[$inst getName] "photon buffer above it in the column"
    }
  }
  judge [expr {[llength $macros] == 4}] macro_count "[llength $macros] macros"
}

if {$level eq "mle_top"} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mle_lane"} {
      dict set lanes [$inst getName] $inst
    }
  }
  judge [expr {[dict size $lanes] == 4}] lane_count "[dict size $lanes] lanes"
  set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
  set die_centre_y [expr {($die_y0 + $die_y1) / 2.0}]
  foreach {name orient row column} {
    u_lane0 MX upper west
    u_lane1 MX upper east
    u_lane2 R0 lower west
    u_lane3 R0 lower east
  } {
    if {![dict exists $lanes $name]} {
      judge 0 lane/$name "missing"
      continue
    }
    set inst [dict get $lanes $name]
    lassign [box_of $inst] x0 y0 x1 y1
    set is_row [expr {(($y0 + $y1) / 2.0 > $die_centre_y) ? "upper" : "lower"}]
    set is_column [expr {(($x0 + $x1) / 2.0 < $die_centre_x) ? "west" : "east"}]
    judge [expr {[$inst getOrient] eq $orient && $is_row eq $row && $is_column eq $column}] lane/$name \
      "[$inst getOrient] $is_row $is_column"
  }
  if {[dict size $lanes] == 4} {
    foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
      set channel [expr {[lindex [box_of [dict get $lanes $east]] 0] - [lindex [box_of [dict get $lanes $west]] 2]}]
      judge [expr {$channel > 0 && $channel <= 10.0}] channel/$west-$east [format "%.2f um" $channel]
    }
  }
  # Burst banks at the west end with their pins facing each other, the
  # result queue at the east end with its pins toward the spine
  set banks {}
  foreach inst $macros {
    set name [$inst getName]
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 - $die_x0}]
    set in_spine [expr {$y0 > $die_centre_y - 30.0 && $y1 < $die_centre_y + 30.0}]
    if {[string match *burst_bank* $name]} {
      lappend banks [list $x $inst]
      judge [expr {$in_spine && $x < 0.3 * ($die_x1 - $die_x0)}] spine/$name [format "x %.1f" $x]
    } elseif {[string match *result_queue* $name]} {
      judge [expr {$in_spine && $x > 0.7 * ($die_x1 - $die_x0) && [pin_side $inst] eq "west"}] spine/$name \
        [format "x %.1f, pins %s" $x [pin_side $inst]]
    } else {
      judge 0 spine/$name "not a spine SRAM of the plan"
    }
  }
  set banks [lsort -real -index 0 $banks]
  judge [expr {[llength $banks] == 2 && [pin_side [lindex $banks 0 1]] eq "east" &&
               [pin_side [lindex $banks 1 1]] eq "west"}] burst_banks_face "pins face each other"
}

# =============================================================================
# Pins
# =============================================================================

proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_of $bterm] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 0.01} { return north }
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($x0 - $die_x0) < 0.01} { return west }
  if {abs($x1 - $die_x1) < 0.01} { return east }
  return inside
}

set layers [[ord::get_db] getTech]
set top_routing_level [[$layers findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set clock_x {}
set west_groups {}
set east_groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [edge_of $bterm]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        lappend wrong_layer $name
      }
    }
  }
  lassign [box_of $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  if {$level eq "mle_lane"} {
    if {$side ne "north"} {
      lappend wrong_side "$name $side"
    }
    if {$name eq "core_clk"} {
      set clock_x $x
    } elseif {[regexp {^(disp|tbl)_} $name]} {
      lappend west_groups $x
    } elseif {[regexp {^(res|stat)_} $name]} {
      lappend east_groups $x
    }
  } else {
    set want [switch -regexp -- $name {
      {^(s_axis_|core_clk$|core_rst_n$|test_scan_en$|test_mbist_en$|test_scan_in)} { list west }
      {^(m_axis_|test_scan_out|test_mbist_done$|test_mbist_fail$)} { list east }
      {^(ahb_|fabric_clk$|fabric_rst_n$)} { list north }
      default { list any }
    }]
    if {$want ne "any" && $side ne $want} {
      lappend wrong_side "$name $side"
    }
  }
}
judge [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] off their side [lrange $wrong_side 0 4]"
judge [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] above $top_layer [lrange $wrong_layer 0 4]"
if {$level eq "mle_lane"} {
  set middle [expr {($die_x0 + $die_x1) / 2.0}]
  judge [expr {$clock_x ne "" && abs($clock_x - $middle) < 1.0}] clock_pin "x $clock_x, middle $middle"
  if {$clock_x ne ""} {
    judge [expr {[llength $west_groups] > 0 && [tcl::mathfunc::max {*}$west_groups] < $clock_x}] pins_west \
      "disp_ and tbl_ west of core_clk"
    judge [expr {[llength $east_groups] > 0 && [tcl::mathfunc::min {*}$east_groups] > $clock_x}] pins_east \
      "res_ and stat_ east of core_clk"
  }
}

# =============================================================================
# Supply layers
# =============================================================================

set supply_top [dict get {mle_lane M6 mle_top M9} $level]
set supply_level [[$layers findLayer $supply_top] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
judge [expr {$highest == $supply_level}] supply_layers "grid up to routing level $highest, target $supply_top"

# =============================================================================
# Supply connections
# =============================================================================

# Every supply pin of a cell or macro is on VDD or VSS, and each net's grid
# reaches every one of them from the net's own pins.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 2]"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -error_file $results/check_grid_$net.rpt} message]}]
  judge $connected supply_grid/$net [expr {$connected ? "connected from its pins" : [lindex [split $message \n] 0]}]
}

# =============================================================================
# Scan
# =============================================================================

# The scan enable of every scan flop must trace back to test_scan_en through
# buffers and an even number of inverters. Flops with an asynchronous set or
# reset are the reset synchronizers and stay off the chains.
set enable_net [[$block findBTerm test_scan_en] getNet]
proc enable_source {net} {
  set inversions 0
  while {$net ne "NULL" && $net ne $::enable_net} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

# An SRAM's own clock gate drives that macro's clock pin alone, and its test
# enable is tied low so that scan shift leaves the macro unclocked.
proc sram_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 && [string match fakeram* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set sram_gates 0
set open_sram_gates {}
set scan 0
set plain {}
set synchronizers 0
set stray_enable {}
set gates 0
set stray_gates {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match ICG* $master] && [sram_gate $inst]} {
    incr sram_gates
    if {![tied_low [[$inst findITerm SE] getNet]]} {
      lappend open_sram_gates [$inst getName]
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[enable_source [[$inst findITerm SE] getNet]] ne [list $enable_net 0]} {
      lappend stray_gates [$inst getName]
    }
  } elseif {[regexp {^SDF[HL]x} $master]} {
    incr scan
    if {[enable_source [[$inst findITerm SE] getNet]] ne [list $enable_net 0]} {
      lappend stray_enable [$inst getName]
    }
  } elseif {[regexp {^DFF} $master]} {
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
      incr synchronizers
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
judge [expr {[llength $plain] == 0 && $scan > 0}] scan_flops \
  "$scan scan flops, $synchronizers reset synchronizer flops, [llength $plain] plain [lrange $plain 0 2]"
judge [expr {[llength $stray_enable] == 0}] scan_enable \
  "[llength $stray_enable] scan flops not enabled by test_scan_en [lrange $stray_enable 0 2]"
judge [expr {[llength $stray_gates] == 0}] gate_test_enable \
  "$gates clock gates, [llength $stray_gates] without test_scan_en as test enable [lrange $stray_gates 0 2]"
judge [expr {$sram_gates == $::env(SRAM_MACROS) && [llength $open_sram_gates] == 0}] sram_gate_test_enable \
  "$sram_gates SRAM clock gates of $::env(SRAM_MACROS), [llength $open_sram_gates] without their test enable tied low [lrange $open_sram_gates 0 2]"

# =============================================================================
# Spare cells
# =============================================================================

# Clusters by name, spare_NN_*, each with the mix of the settings and its own
# tie cell. Every spare input is on the cluster's tie net, every output open.
set clusters {}
foreach inst $cells {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set mix {}
foreach {master count} $::env(SPARE_CELLS) {
  dict set mix $master $count
}
lassign [split $::env(SPARE_TIE_CELL) /] tie_master tie_pin
dict set mix $tie_master 1

set wrong_mix {}
set loose {}
set movable {}
set centres {}
set spare_count 0
dict for {cluster insts} $clusters {
  set found {}
  set tie_net NULL
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    if {[[$inst getMaster] getName] eq $tie_master} {
      set tie_net [[$inst findITerm $tie_pin] getNet]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend movable [$inst getName]
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
    lappend wrong_mix $cluster
  }
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $tie_master} {
      continue
    }
    incr spare_count
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {$net eq "NULL" || $tie_net eq "NULL" || [$net getName] ne [$tie_net getName]} {
          lappend loose [$iterm getName]
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loose [$iterm getName]
      }
    }
  }
  lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set pitch $::env(SPARE_PITCH)
set bound $::env(SPARE_DISTANCE_BOUND)
judge [expr {[dict size $clusters] > 0}] spare_count \
  [format "%d clusters, %d spare cells, %.2f%% of %d cells" [dict size $clusters] $spare_count \
    [expr {100.0 * $spare_count / max(1, [llength $cells])}] [llength $cells]]
judge [expr {[llength $wrong_mix] == 0}] spare_mix \
  "[llength $wrong_mix] clusters off the mix {$::env(SPARE_CELLS)} [lrange $wrong_mix 0 2]"
judge [expr {$pitch > 0 && $pitch <= 25.0}] spare_pitch "$pitch um, at most 25"
judge [expr {[llength $loose] == 0}] spare_ties \
  "[llength $loose] spare pins off their tie net or driving a load [lrange $loose 0 2]"
judge [expr {[llength $movable] == 0}] spare_fixed "[llength $movable] spares not fixed [lrange $movable 0 2]"

# Largest distance from a logic cell to the centre of its nearest cluster
set farthest 0.0
set farthest_cell -
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [string match TAPCELL* $master]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
judge [expr {[llength $centres] > 0 && $farthest <= $bound}] spare_distance \
  [format "%.1f um from %s to its nearest cluster, bound %.1f um" $farthest $farthest_cell $bound]

# =============================================================================
# Constraints
# =============================================================================

# The flow's constraints, read on the placed design with its chains, must
# match every object they name and leave no endpoint unconstrained.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set matched [expr {![catch {read_constraints $sdc} message]}]
judge $matched constraints_match [expr {$matched ? [file tail $sdc] : [lindex [split $message \n] 1]}]
if {$matched} {
  tee -variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set lines [regexp -all -inline -line {^.*\S.*$} $gaps]

  # A spare flop's clock is tied, so it is unclocked by design. Its lines are
  # left out only where every unclocked pin is a spare's.
  set spare_clocks [lsearch -all -inline -regexp $lines {^\s*spare_\d+_\S+/CLK$}]
  set header [lsearch -inline -regexp $lines {There are \d+ unclocked register/latch pins}]
  if {[llength $spare_clocks] > 0 && [regexp {There are (\d+) unclocked} $header -> unclocked]
      && $unclocked == [llength $spare_clocks]} {
    set lines [lsearch -all -inline -not -exact [lsearch -all -inline -not -regexp $lines {^\s*spare_\d+_\S+/CLK$}] $header]
  }
  judge [expr {[llength $lines] == 0}] constraint_coverage \
    "[llength $lines] report lines [lrange $lines 0 2], [llength $spare_clocks] tied spare clocks left out"
}

puts "$misses misses"
exit [expr {$misses > 0}]
