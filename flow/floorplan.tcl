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

save_checkpoint 1_floorplan
report_design_area
