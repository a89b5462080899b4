# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_root {net} {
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
  return [[lindex [$net getBTerms] 0] getName]
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 50 "[$inst getName] has no clock port behind its clock pin"
  }
  dict lappend domains $clock $inst
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Each domain's flops are ordered along a serpentine over bands of rows, then
# cut into chains of equal length, so that neighbours in a chain sit side by
# side. A chain never ends on a synchronizer's first stage, which would leave
# a crossing at the scan output.
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 51 "no scan flops on $clock"
  }
  set flops [dict get $domains $clock]
  set bands [expr {max(1, round(sqrt([llength $flops]) / 4))}]
  set band_height [expr {$die_height / $bands * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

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
    foreach inst $members {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$inst findITerm QN] getNet]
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
    utl::info FLW 52 "chain $index on $clock: [llength $members] flops"
  }
}
