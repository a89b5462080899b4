# =============================================================================
# scan_stitch.tcl  Scan chains stitched by clock gate and placement
# =============================================================================

set block [ord::get_db_block]

# Clock port that reaches a pin, through buffers, inverters and clock gates,
# and the clock gate nearest the pin ("" for a pin on the ungated tree)
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

# Flops along a serpentine over bands of rows, from y0 up over height (both
# in database units), each band run the other way from the last. The flips
# turn the order over in y and in x.
proc serpentine {flops y0 height flip_y flip_x} {
  set bands [expr {max(1, round(sqrt([llength $flops]) / 4))}]
  set band_height [expr {max(1.0, $height / double($bands))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - $y0) / $band_height))}]
    if {$flip_y} {
      set band [expr {$bands - 1 - $band}]
    }
    set along [expr {($band % 2 == 0) != $flip_x ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# -----------------------------------------------------------------------------
# Flops by clock domain and clock gate
# -----------------------------------------------------------------------------

set domains [dict create]
set group_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 50 "[$inst getName] has no clock port behind its clock pin"
  }
  lassign $source clock gate
  dict lappend domains $clock $inst
  dict set group_of $inst $gate
}

# -----------------------------------------------------------------------------
# Order within each domain
# -----------------------------------------------------------------------------

# Without SCAN_LOCKUP_LATCH a domain's flops are ordered along one serpentine
# over the die. With it, the flops behind one clock gate, or on the ungated
# tree, follow one another as a group, each along a serpentine over its own
# box that starts at the corner nearest the last group's end. The next group
# is the one with a flop nearest that end.
set die [$block getDieArea]
set lockup [expr {[info exists ::env(SCAN_LOCKUP_LATCH)] && $::env(SCAN_LOCKUP_LATCH) ne ""}]
set order [dict create]
foreach clock [dict keys $domains] {
  set flops [dict get $domains $clock]
  if {!$lockup} {
    dict set order $clock [serpentine $flops [$die yMin] [$die dy] 0 0]
    continue
  }

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $group_of $inst] $inst
  }
  set end_x [$die xMin]
  set end_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set ordered {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance Inf
    dict for {gate members} $groups {
      foreach inst $members {
        set gap [distance $inst $end_x $end_y]
        if {$gap < $best_distance} {
          set best $gate
          set best_distance $gap
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    set y0 Inf
    set y1 -Inf
    foreach inst $members {
      set y [lindex [$inst getLocation] 1]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    set run {}
    set run_distance Inf
    foreach flip_y {0 0 1 1} flip_x {0 1 0 1} {
      set candidate [serpentine $members $y0 [expr {$y1 - $y0 + 1}] $flip_y $flip_x]
      set gap [distance [lindex $candidate 0] $end_x $end_y]
      if {$gap < $run_distance} {
        set run $candidate
        set run_distance $gap
      }
    }
    lappend ordered {*}$run
    lassign [[lindex $run end] getLocation] end_x end_y
    utl::info FLW 53 "[llength $members] flops on $clock behind [expr {$best eq {} ? {no gate} : $best}]"
  }
  dict set order $clock $ordered
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Each domain's order is cut into chains of equal length. A chain never ends
# on a synchronizer's first stage, which would leave a crossing at the scan
# output.
set latches 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $order $clock]} {
    utl::error FLW 51 "no scan flops on $clock"
  }
  set ordered [dict get $order $clock]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    for {set i [expr {[llength $members] - 1}]} {$i > 0} {incr i -1} {
      if {![string match {*sync*} [[lindex $members end] getName]]} {
        break
      }
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    set index [expr {$first + $chain}]

    set scan_in [$block findBTerm "test_scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "test_scan_in\[$index\]"]
      $scan_in connect $previous
    }
    set launch "NULL"
    set chain_latches 0
    foreach inst $members {
      # Lock-up latch between clock gates. It is transparent while its clock
      # is low and takes the launching flop's own clock net, so that it closes
      # on the edge at which that flop launches, with no skew between the two,
      # and the skew between the gates meets half a period of hold margin at
      # the capturing flop instead.
      if {$lockup && $launch ne "NULL" && [dict get $group_of $launch] ne [dict get $group_of $inst]} {
        set name scan_lockup_${index}_$chain_latches
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)] $name]
        if {[$launch getRegion] ne "NULL"} {
          [$launch getRegion] addInst $latch
        }
        lassign [$launch getLocation] x y
        $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        incr chain_latches
      }

      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      set launch $inst
    }

    # The scan output was tied low in the RTL. The tie and any buffer that
    # synthesis put behind it go with the port's old net, because a dead net
    # that keeps the port's name reads as a second driver in a netlist.
    set scan_out [$block findBTerm "test_scan_out\[$index\]"]
    set dead [list [$scan_out getNet]]
    $scan_out disconnect
    while {[llength $dead] > 0} {
      set net [lindex $dead 0]
      set dead [lrange $dead 1 end]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend dead [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
    $scan_out connect $previous
    incr latches $chain_latches
    utl::info FLW 52 "chain $index on $clock: [llength $members] flops, $chain_latches lock-up latches"
  }
}
if {$lockup} {
  utl::info FLW 54 "$latches lock-up latches between clock gates"
}
