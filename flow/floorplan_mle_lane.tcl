# =============================================================================
# floorplan_mle_lane.tcl  Lane outline, SRAM columns and port edge
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Cell area after the scan swap, with each flop counted as its scan twin
set cell_area 0.0
set macro_footprint 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_footprint [expr {$macro_footprint + ($width + $halo_x) * ($height + $halo_y)}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set width [expr {[$twin getWidth] / double($dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Taps take a fixed share of each row, so the outline is solved twice.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area * (1 + $::env(AREA_GROWTH)) + $tap_total) / $utilization + $macro_footprint}]
  set core_height [expr {round(sqrt($core_area * $aspect) / 0.54) * 0.54}]
  set core_width  [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
  set rows [expr {round($core_height / 0.27)}]
  set tap_total [expr {$rows * (ceil($core_width / $::env(TAPCELL_DISTANCE)) + 2) * $tap_area}]
}

lassign $::env(CORE_MARGIN) margin_x margin_y
if {$::env(DIE_AREA) ne ""} {
  set die_area $::env(DIE_AREA)
} else {
  set die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
}
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area_box [list [expr {$die_x0 + $margin_x}] [expr {$die_y0 + $margin_y}] \
                        [expr {$die_x1 - $margin_x}] [expr {$die_y1 - $margin_y}]]
utl::info FLW 10 [format "cells %.1f um2 with scan, taps %.1f um2, outline %.3f x %.3f um" \
  $cell_area $tap_total [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

initialize_floorplan -die_area $die_area -core_area $core_area_box -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------

# Each column holds a photon buffer at the port edge and a pulse table
# beyond it. The fakeram pins lie on the macro's left edge, so the west
# column is mirrored to face its pins east, toward the datapath.
set buffers {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_128x64 $master]} {
    lappend buffers [$inst getName]
  } elseif {[string match fakeram_256x64 $master]} {
    lappend tables [$inst getName]
  }
}
if {[llength $buffers] != 2 || [llength $tables] != 2} {
  utl::error FLW 11 "expected two photon buffers and two pulse tables, found $buffers $tables"
}
set buffers [lsort $buffers]
set tables  [lsort $tables]

# The core as the rows made it, which may sit inside the box asked for
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
foreach name {core_x0 core_y0 core_x1 core_y1} {
  set $name [expr {[set $name] / double($dbu)}]
}
set buffer_height 21.6
set macro_width   16.72
set site 0.054
set m4_pitch 0.048

# Macro origins sit on the site grid in x and the M4 track grid in y, so
# that every SRAM pin meets a routing track.
set west_x [expr {ceil($core_x0 / $site) * $site}]
set east_x [expr {floor(($core_x1 - $macro_width) / $site) * $site}]
set top_y  [expr {floor(($core_y1 - $buffer_height) / $m4_pitch) * $m4_pitch}]
set low_y  [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]

place_macro -macro_name [lindex $buffers 0] -location [list $west_x $top_y] -orientation MY -exact
place_macro -macro_name [lindex $tables 0]  -location [list $west_x $low_y] -orientation MY -exact
place_macro -macro_name [lindex $buffers 1] -location [list $east_x $top_y] -orientation R0 -exact
place_macro -macro_name [lindex $tables 1]  -location [list $east_x $low_y] -orientation R0 -exact

# Keep-outs: each macro and its halo, clipped to the core
foreach name [concat $buffers $tables] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set region [list \
    [expr {max($core_x0, $x0 / double($dbu) - $halo_x)}] [expr {max($core_y0, $y0 / double($dbu) - $halo_y)}] \
    [expr {min($core_x1, $x1 / double($dbu) + $halo_x)}] [expr {min($core_y1, $y1 / double($dbu) + $halo_y)}]]
  create_blockage -region $region -inst $name
}

# -----------------------------------------------------------------------------
# Port edge
# -----------------------------------------------------------------------------

# Pins stay between the SRAM columns, split in proportion to their count,
# with the clock pin at the middle of the edge.
set pins_x0 [expr {$west_x + $macro_width + $halo_x}]
set pins_x1 [expr {$east_x - $halo_x}]
set groups [list $::env(PIN_GROUPS_WEST) $::env(PIN_GROUPS_CENTRE) $::env(PIN_GROUPS_EAST)]
set counts {}
foreach patterns $groups {
  lappend counts [llength [get_ports $patterns]]
}
set total [expr {[tcl::mathop::+ {*}$counts] + 1}]
set pitch [expr {($pins_x1 - $pins_x0) / $total}]

set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_x [expr {round(($centre_x - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(IO_PLACER_V) \
  -location [list $centre_x $die_y1] -pin_size {0.024 0.192} -force_to_die_boundary

set half [expr {([lindex $counts 1] + 1) * $pitch / 2.0}]
set west_end   [expr {$centre_x - $half}]
set centre_end [expr {$centre_x + $half}]
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_WEST)] \
  -region $::env(PIN_EDGE):[format %.3f-%.3f $pins_x0 $west_end]
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_CENTRE)] \
  -region $::env(PIN_EDGE):[format %.3f-%.3f $west_end $centre_end]
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_EAST)] \
  -region $::env(PIN_EDGE):[format %.3f-%.3f $centre_end $pins_x1]
