# =============================================================================
# floorplan_mle_top.tcl  Die, lane quadrants, spine SRAMs and pin sides
# =============================================================================

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster mle_lane]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set spine   $::env(SPINE_HEIGHT)
lassign $::env(CORE_MARGIN) margin_x margin_y

set die_area [list 0 0 \
  [expr {2 * $lane_width + $channel + 2 * $margin_x}] \
  [expr {2 * $lane_height + $spine + 2 * $margin_y}]]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
utl::info FLW 40 [format "lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $die_x1 $die_y1]

initialize_floorplan -die_area $die_area -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
foreach name {core_x0 core_y0 core_x1 core_y1} {
  set $name [expr {[set $name] / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Lower lanes stand upright and upper lanes are mirrored, so that every port
# edge faces the spine.
set east_x  [expr {$core_x0 + $lane_width + $channel}]
set spine_y0 [expr {$core_y0 + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
place_macro -macro_name u_lane2 -location [list $core_x0 $core_y0]  -orientation R0 -exact
place_macro -macro_name u_lane3 -location [list $east_x $core_y0]   -orientation R0 -exact
place_macro -macro_name u_lane0 -location [list $core_x0 $spine_y1] -orientation MX -exact
place_macro -macro_name u_lane1 -location [list $east_x $spine_y1]  -orientation MX -exact

# -----------------------------------------------------------------------------
# Spine SRAMs
# -----------------------------------------------------------------------------

set banks {}
set queues {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *burst_bank* $name]} {
    lappend banks $name
  } elseif {[string match *result_queue* $name]} {
    lappend queues $name
  } else {
    utl::error FLW 41 "$name is not a spine SRAM of the plan"
  }
}
if {[llength $banks] != 2 || [llength $queues] != 1} {
  utl::error FLW 42 "expected two burst banks and a result queue, found $banks $queues"
}
set banks [lsort $banks]

set macro_width  16.72
set macro_height 42.0
set site 0.054
set m4_pitch 0.048
set sram_y [expr {round(($spine_y0 + ($spine - $macro_height) / 2.0) / $m4_pitch) * $m4_pitch}]
set bank0_x [expr {ceil(($core_x0 + $::env(INGEST_WIDTH)) / $site) * $site}]
set bank1_x [expr {ceil(($bank0_x + $macro_width + $::env(BANK_GAP)) / $site) * $site}]
set queue_x [expr {floor(($core_x1 - $::env(EGRESS_WIDTH) - $macro_width) / $site) * $site}]

place_macro -macro_name [lindex $banks 0] -location [list $bank0_x $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank1_x $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $queues 0] -location [list $queue_x $sram_y] -orientation R0 -exact

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Each macro and its halo, clipped to the core. The channels between lanes
# keep no rows (tapcell drops pieces shorter than TAP_ROW_MIN_WIDTH), so they
# carry routing only.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set region [list \
    [expr {max($core_x0, [$box xMin] / double($dbu) - $halo_x)}] [expr {max($core_y0, [$box yMin] / double($dbu) - $halo_y)}] \
    [expr {min($core_x1, [$box xMax] / double($dbu) + $halo_x)}] [expr {min($core_y1, [$box yMax] / double($dbu) + $halo_y)}]]
  create_blockage -region $region -inst [$inst getName]
}

# -----------------------------------------------------------------------------
# Register block
# -----------------------------------------------------------------------------

# The AHB slave stands at the spine's north edge under the channel that
# brings the AHB pins down. The region holds its cells and lets others in.
lassign $::env(REGISTER_REGION) region_width region_height
set region_x0 [expr {round((($die_x0 + $die_x1 - $region_width) / 2.0) / $site) * $site}]
set region_y1 [expr {$spine_y1 - $halo_y}]
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($region_x0 * $dbu)}] [expr {round(($region_y1 - $region_height) * $dbu)}] \
  [expr {round(($region_x0 + $region_width) * $dbu)}] [expr {round($region_y1 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $::env(REGISTER_BLOCK) {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
utl::info FLW 43 [format "register block: %d cells in %.2f x %.2f um at x %.3f" $members $region_width $region_height $region_x0]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Stream and test pins stay within the spine's height on the west and east
# edges; AHB pins come down the channel between the upper lanes.
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_WEST)] \
  -region left:[format %.3f-%.3f $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_EAST)] \
  -region right:[format %.3f-%.3f $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names [get_ports $::env(PIN_GROUPS_NORTH)] \
  -region top:[format %.3f-%.3f [expr {$core_x0 + $lane_width}] $east_x]
