# =============================================================================
# spares.tcl  Spare-cell clusters on a grid over the standard cells
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# -----------------------------------------------------------------------------
# Standard-cell area
# -----------------------------------------------------------------------------

set core [box_microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Row segments by row index, for a quick lookup of a point
set rows {}
set row_height 0.0
foreach row [$block getRows] {
  set box [box_microns [$row getBBox]]
  set row_height [expr {[lindex $box 3] - [lindex $box 1]}]
  dict lappend rows [expr {int(floor(([lindex $box 1] - $core_y0) / $row_height + 0.5))}] $box
}

# Macro halos are the floorplan's placement blockages.
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_microns [$blockage getBBox]]
}

# A channel is a gap of at most SPARE_CHANNEL_WIDTH between two macros that
# face each other across it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_microns [$inst getBBox]]
  }
}
set channels {}
foreach west $macros {
  foreach east $macros {
    lassign $west w0 w_y0 w1 w_y1
    lassign $east e0 e_y0 e1 e_y1
    set gap [expr {$e0 - $w1}]
    set y0 [expr {max($w_y0, $e_y0)}]
    set y1 [expr {min($w_y1, $e_y1)}]
    if {$gap > 0 && $gap <= $::env(SPARE_CHANNEL_WIDTH) && $y1 > $y0} {
      lappend channels [list $w1 $y0 $e0 $y1]
    }
  }
}

proc on_rows {x y} {
  set index [expr {int(floor(($y - $::core_y0) / $::row_height))}]
  foreach near [list $index [expr {$index - 1}]] {
    if {![dict exists $::rows $near]} {
      continue
    }
    foreach row [dict get $::rows $near] {
      lassign $row x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# A grid point takes a cluster when the cluster's window lies on rows and
# clear of every keep-out and channel.
proc usable {x y} {
  lassign $::env(SPARE_WINDOW) width row_count
  set half_width  [expr {$width / 2.0}]
  set half_height [expr {$row_count * $::row_height / 2.0}]
  set window [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                   [expr {$x + $half_width}] [expr {$y + $half_height}]]
  lassign $window x0 y0 x1 y1
  foreach {px py} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1 $x $y] {
    if {![on_rows $px $py]} {
      return 0
    }
  }
  foreach box [concat $::keepouts $::channels] {
    if {[overlaps $window $box]} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Each cluster stays inside its own grid square, at the usable place nearest
# the square's centre, so that the standard cells beside a macro keep a
# cluster close by. A square of which less than SPARE_MIN_SHARE is usable
# (a strip along a macro or the core's edge) takes none.
set pitch $::env(SPARE_PITCH)
set steps_x [expr {int(floor($pitch / 2.0))}]
set steps_y [expr {int(floor($pitch / 2.0 / (2 * $row_height)))}]
set shifts {}
for {set i -$steps_x} {$i <= $steps_x} {incr i} {
  for {set j -$steps_y} {$j <= $steps_y} {incr j} {
    set dx [expr {double($i)}]
    set dy [expr {$j * 2 * $row_height}]
    lappend shifts [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set shifts [lsort -real -index 0 $shifts]

set points {}
set shifted 0
for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y - $pitch / 2.0 < $core_y1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x - $pitch / 2.0 < $core_x1} {set x [expr {$x + $pitch}]} {
    set nearest {}
    set usable_count 0
    foreach shift $shifts {
      lassign $shift distance dx dy
      if {[usable [expr {$x + $dx}] [expr {$y + $dy}]]} {
        incr usable_count
        if {$nearest eq ""} {
          set nearest [list [expr {$x + $dx}] [expr {$y + $dy}] $distance]
        }
      }
    }
    if {$nearest ne "" && $usable_count >= $::env(SPARE_MIN_SHARE) * [llength $shifts]} {
      lappend points [lrange $nearest 0 1]
      if {[lindex $nearest 2] > 0} {
        incr shifted
      }
    }
  }
}
if {[llength $points] == 0} {
  utl::error FLW 140 "no grid point at a pitch of $pitch um takes a spare cluster"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Each cluster's cells stand in two rows around its point, and legalization
# then puts them in free sites nearby. Every input is tied low by the
# cluster's own tie cell, and the outputs are left open.
lassign [split $::env(SPARE_TIE_CELL) /] tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
set spares {}
set index 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $index]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net
  set cells [list $tie]

  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 141 "spare cell $master_name is not in the libraries"
    }
    set short [lindex [split $master_name _] 0]
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $short]_$copy]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  set row_y [expr {$y - $row_height}]
  set start [expr {$x - $width / 4.0}]
  set offset {0.0 0.0}
  set row_index 0
  foreach inst $cells {
    set cell_x [expr {$start + [lindex $offset $row_index]}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round(($row_y + $row_index * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    lset offset $row_index [expr {[lindex $offset $row_index] + [microns [[$inst getMaster] getWidth]]}]
    set row_index [expr {1 - $row_index}]
  }

  dict set spares $index [list $x $y $cells $tie_net]
  incr index
}

global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Fixing and report
# -----------------------------------------------------------------------------

# The spares stay where legalization put them, and the repairs, threshold
# recovery and the ECO leave them alone.
set report [open $results/4_spares.rpt w]
puts $report "cluster\tx_um\ty_um\tcentre_x_um\tcentre_y_um\tspread_um\tcells"
set spare_count 0
set largest_spread 0.0
dict for {index cluster} $spares {
  lassign $cluster x y cells tie_net
  set sum_x 0.0
  set sum_y 0.0
  set spread 0.0
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set cell_x [expr {($x0 + $x1) / 2.0}]
    set cell_y [expr {($y0 + $y1) / 2.0}]
    set sum_x [expr {$sum_x + $cell_x}]
    set sum_y [expr {$sum_y + $cell_y}]
    set spread [expr {max($spread, hypot($cell_x - $x, $cell_y - $y))}]
  }
  $tie_net setDoNotTouch 1
  set count [llength $cells]
  puts $report [format "%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f\t%d" $index $x $y \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $spread [expr {$count - 1}]]
  incr spare_count [expr {$count - 1}]
  set largest_spread [expr {max($largest_spread, $spread)}]
}
close $report

if {$largest_spread > $::env(SPARE_MAX_SPREAD)} {
  utl::error FLW 142 [format "a spare lies %.2f um from its grid point, over %.1f um" \
    $largest_spread $::env(SPARE_MAX_SPREAD)]
}
utl::info FLW 143 [format "%d spare clusters at a pitch of %.1f um (%d off their square's centre), %d spare cells, largest spread %.2f um" \
  [dict size $spares] $pitch $shifted $spare_count $largest_spread]

check_supplies
save_checkpoint 4_spares
write_verilog $results/4_spares.v
