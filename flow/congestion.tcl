# =============================================================================
# congestion.tcl  Global-route demand by gcell edge, for the map
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/5_cts.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
global_route -allow_congestion

# Each route guide covers whole gcells. A guide that runs along its layer's
# direction takes one track on every gcell edge that it crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell 1e9
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gcell [expr {min($gcell, [$box dx], [$box dy])}]
  }
}
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set x0 [expr {[$box xMin] / $gcell}]
    set y0 [expr {[$box yMin] / $gcell}]
    set x1 [expr {[$box xMax] / $gcell - 1}]
    set y1 [expr {[$box yMax] / $gcell - 1}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set x $x0} {$x < $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          dict incr demand "[$layer getName] $x $y"
        }
      }
    } else {
      for {set y $y0} {$y < $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
          dict incr demand "[$layer getName] $x $y"
        }
      }
    }
  }
}

set file [open $::env(CONGESTION_FILE) w]
set die [$block getDieArea]
puts $file "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] gcell [expr {$gcell / double($dbu)}] adjustment $::env(GRT_LAYER_ADJUSTMENT)"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer [$layer getName] [$layer getDirection] [expr {[$layer getPitch] / double($dbu)}]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
dict for {key count} $demand {
  puts $file "demand $key $count"
}
close $file
