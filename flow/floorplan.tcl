# =============================================================================
# floorplan.tcl  Outline, macros, keep-outs, taps and pins
# =============================================================================

source [file dirname [info script]]/load.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline, macro placement, keep-outs and pin regions of the level
source [file dirname [info script]]/floorplan_$design.tcl

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![$inst isFixed]} {
    utl::error FLW 2 "[$inst getName] is not fixed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::error FLW 3 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set box [$other getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] u0 v0 u1 v1
    if {$other ne $inst && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      utl::error FLW 4 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 0 -min_distance 0.096

# The released outline and pins stand: each signal pin takes the shape and
# place that it has in the released layout, and the outline must be the same.
set file [open $::env(PINS_DEF)]
set text [read $file]
close $file
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
  utl::error FLW 5 "$::env(PINS_DEF) has no outline"
}
set die [$block getDieArea]
if {[list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  utl::error FLW 6 "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the released $x0 $y0 $x1 $y1"
}
set tech [[ord::get_db] getTech]
set released 0
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
foreach {all name layer rx0 ry0 rx1 ry1 status x y} [regexp -all -inline -- $pattern $text] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 7 "released pin $name is no port of $design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $rx0}] [expr {$y + $ry0}] \
    [expr {$x + $rx1}] [expr {$y + $ry1}]
  # The database's name for a fixed pin is LOCKED
  $bpin setPlacementStatus [string map {FIXED LOCKED} $status]
  incr released
}
set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
if {$released != $signals} {
  utl::error FLW 8 "$::env(PINS_DEF) places $released pins, $design has $signals"
}
utl::info FLW 9 "$released pins as released, outline [expr {$x1 / 1000.0}] x [expr {$y1 / 1000.0}] um"

save_checkpoint 1_floorplan
report_design_area
