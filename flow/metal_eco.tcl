# =============================================================================
# metal_eco.tcl  Release 1.4 change on the routed top with spare cells
# =============================================================================

set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef -name routed $::env(ECO_SPEF)
define_mode_scenes $::env(ECO_SDC_DIR) $::env(ECO_START_STAGE) routed

# -----------------------------------------------------------------------------
# Base
# -----------------------------------------------------------------------------

# Every cell of the base, fill and taps included, with its master, place,
# orientation and status, and every net's pins
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set cells_before [cell_states $block]
set pins_before  [net_pins $block]

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A spare is free while its output is open and its inputs are on its
# cluster's tie net. Free spares are kept by master.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
utl::info FLW 150 "free spares: [join [lmap {master list} $free {format "%s %d" $master [llength $list]}] {, }]"

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Point of a net: its driver's pin, or its port
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return [centre [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
}

# The free spare of a master nearest to a point, taken off the free list
proc take_spare {master x y} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    utl::error FLW 151 "no free spare $master left"
  }
  set best -1
  set best_distance 1e18
  set index 0
  foreach inst [dict get $::free $master] {
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set list [dict get $::free $master]
  set inst [lindex $list $best]
  dict set ::free $master [lreplace $list $best $best]
  return $inst
}

# A gate of the change on a spare: PINS is {PIN NET ...}, and the spare taken
# is the one nearest ANCHOR, or else the mean of its input nets' drivers. Its
# inputs leave the tie net, and its output drives a new net, which is
# returned.
set used {}
proc gate {name master pins {anchor {}}} {
  set sum_x 0.0
  set sum_y 0.0
  foreach {pin net} $pins {
    lassign [net_point $net] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $pins] / 2}]
  if {$anchor eq ""} {
    set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set inst [take_spare $master {*}$anchor]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect $net
  }
  set output [odb::dbNet_create $::block eco_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::used [list $name $inst $pins]
  return $output
}

# Moves one pin from its net to another
proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Every net that a port or register output reaches through buffers and
# inverters, with 1 where it carries the value and 0 for its complement
proc polarity_nets {net polarity} {
  set found {}
  set queue [list [list $net $polarity]]
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item net polarity
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] [list $net $polarity]
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$polarity ^ [string match INV* $master]}]]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# The net of the wanted polarity whose driver lies nearest a point
proc nearest_net {nets polarity x y} {
  set best ""
  set best_distance 1e18
  dict for {name item} $nets {
    lassign $item net net_polarity
    lassign [net_point $net] nx ny
    set distance [expr {hypot($nx - $x, $ny - $y)}]
    if {$net_polarity == $polarity && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 152 "no net of polarity $polarity found"
  }
  return $best
}

# A register's complement: its QN, or its Q through a spare inverter. The
# database keeps the escapes of bus names, which the pattern leaves out.
proc complement {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set qn [$inst findITerm QN]
      if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
        return [$qn getNet]
      }
      set name [string map {. _ [ _ ] _ $ _} [lindex [split [$inst getName] $] 0]]_n
      return [gate $name INVx2_ASAP7_75t_R [list A [[$inst findITerm Q] getNet]]]
    }
  }
  utl::error FLW 153 "no register matches $pattern"
}

# A port's driver must be a buffer, whose input then carries the old value.
proc port_buffer {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 154 "$port is not driven by a buffer"
}

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

global_route -start_incremental

# SUSPECT. At the result queue's data pins, where the BIST multiplexer has
# already chosen, bit 49 takes the OR of bits 48:44 while test_mbist_en is low:
#   wd_in[49] = old[49] | (~test_mbist_en & |old[48:44])
#             = OAI21(test_mbist_en, none, ~old[49])
#   none      = ~(any_44_47 | old[48]) = AOI21(any_44_47, any_44_47, old[48])
#   any_44_47 = NAND2(NOR2(old[44], old[45]), NOR2(old[46], old[47]))
# The AOI21 with both AND inputs on one net serves as the third NOR2, so
# that one cluster holds every gate of the term and no wire runs between
# clusters.
# A data pin's net may be a repeater's output: the tap is then taken ahead of
# the repeaters, on the net of the logic that forms the bit.
proc ahead_of_buffers {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set queue [$block findInst $::env(ECO_QUEUE)]
foreach bit {44 45 46 47 48 49} {
  set old($bit) [ahead_of_buffers [[$queue findITerm "wd_in\[$bit\]"] getNet]]
}
set pin_49 [$queue findITerm "wd_in\[49\]"]
lassign [lrange [$pin_49 getAvgXY] 1 2] pin_x pin_y
set bist_select [nearest_net [polarity_nets [[$block findBTerm $::env(ECO_BIST_SELECT)] getNet] 1] 1 $pin_x $pin_y]

# The data pins' nets all pass the pin, so the spares nearest the pin serve.
set at_pin [list $pin_x $pin_y]
set any_44_45 [gate suspect_nor_44_45 NOR2x1_ASAP7_75t_R [list A $old(44) B $old(45)] $at_pin]
set any_46_47 [gate suspect_nor_46_47 NOR2x1_ASAP7_75t_R [list A $old(46) B $old(47)] $at_pin]
set any_44_47 [gate suspect_nand_44_47 NAND2x1_ASAP7_75t_R [list A $any_44_45 B $any_46_47] $at_pin]
set none      [gate suspect_nor_44_48 AOI21x1_ASAP7_75t_R [list A1 $any_44_47 A2 $any_44_47 B $old(48)] $at_pin]
set old_49_n  [gate suspect_inv_49 INVx2_ASAP7_75t_R [list A $old(49)] $at_pin]
set suspect   [gate suspect_oai OAI21x1_ASAP7_75t_R [list A1 $bist_select A2 $none B $old_49_n] $at_pin]
rewire $pin_49 $suspect

# ID 0x4D4C4502. The read data follows the data-phase index alone, and index
# 0 is the ID, so with select = the decode of index 0:
#   ahb_hrdata[0] = old[0] & ~select = ~OAI21(a, b, old[0])
#   ahb_hrdata[1] = old[1] |  select =  OAI21(a, b, ~old[1])
# where a | b = ~select, a = NAND2(~q0, ~q1) and b = NAND2(~q2, ~q3).
foreach bit {0 1 2 3} {
  set index_n($bit) [complement "$::env(ECO_INDEX_REGISTER)\\\[$bit\\\]*"]
}
set index_01 [gate id_nand_01 NAND2x1_ASAP7_75t_R [list A $index_n(0) B $index_n(1)]]
set index_23 [gate id_nand_23 NAND2x1_ASAP7_75t_R [list A $index_n(2) B $index_n(3)]]

set read_0 [port_buffer $::env(ECO_READ_DATA)\[0\]]
set read_1 [port_buffer $::env(ECO_READ_DATA)\[1\]]
set data_0_n [gate id_oai_0 OAI21x1_ASAP7_75t_R [list A1 $index_01 A2 $index_23 B [$read_0 getNet]]]
set data_0   [gate id_inv_0 INVx2_ASAP7_75t_R [list A $data_0_n]]
set old_1_n  [gate id_inv_1 INVx2_ASAP7_75t_R [list A [$read_1 getNet]]]
set data_1   [gate id_oai_1 OAI21x1_ASAP7_75t_R [list A1 $index_01 A2 $index_23 B $old_1_n]]
rewire $read_0 $data_0
rewire $read_1 $data_1

# -----------------------------------------------------------------------------
# Routes of the changed nets
# -----------------------------------------------------------------------------

proc reroute {} {
  set touched {}
  dict for {name pins} [net_pins $::block] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  return $touched
}

# -----------------------------------------------------------------------------
# Timing of the changed paths
# -----------------------------------------------------------------------------

# Worst slack through the used spares' outputs over every scene, in ps
proc worst_through {delay} {
  set worst 1e9
  foreach item $::used {
    set inst [lindex $item 1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

# A hold end at the queue's pin that misses takes a spare hold buffer in
# series, up to ECO_HOLD_BUFFERS of them.
estimate_parasitics -placement
for {set step 0} {$step < $::env(ECO_HOLD_BUFFERS)} {incr step} {
  set slack [get_property [lindex [find_timing_paths -to [get_pins $::env(ECO_QUEUE)/wd_in\[49\]] \
    -path_delay min -group_path_count 1] 0] slack]
  utl::info FLW 155 [format "hold at %s/wd_in\[49\]: %.1f ps" $::env(ECO_QUEUE) $slack]
  if {$slack >= $::env(ECO_SRAM_HOLD_MARGIN)} {
    break
  }
  set delayed [gate suspect_hold_$step HB2xp67_ASAP7_75t_R [list A [$pin_49 getNet]]]
  rewire $pin_49 $delayed
  estimate_parasitics -placement
}

# The worst path through each gate of the change, before routing
proc report_through {file} {
  file delete $file
  foreach item $::used {
    set inst [lindex $item 1]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    tee -file $file -append [list report_checks -through $pin -path_delay max -fields {slew cap fanout}]
    tee -file $file -append [list report_checks -through $pin -path_delay min]
  }
}
report_through $results/9_metal_eco_placed_paths.rpt

set setup [worst_through max]
set hold  [worst_through min]
utl::info FLW 156 [format "paths through the spares used, placement estimate: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $::env(ECO_SETUP_MARGIN)} {
  utl::error FLW 157 [format "setup through the spares used is %.1f ps, under %.1f" $setup $::env(ECO_SETUP_MARGIN)]
}

set touched [reroute]
utl::info FLW 158 "[llength $touched] nets routed again: [lsort $touched]"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $results/9_metal_eco_drc.rpt -verbose 1
global_connect
check_supplies

# -----------------------------------------------------------------------------
# Report and base check
# -----------------------------------------------------------------------------

set report [open $results/9_metal_eco_spares.tsv w]
puts $report "gate\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach item $used {
  lassign $item name inst pins
  lassign [centre $inst] x y
  set distance 0.0
  foreach {pin net} $pins {
    lassign [net_point $net] nx ny
    set distance [expr {max($distance, hypot($nx - $x, $ny - $y) / $dbu)}]
  }
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $distance]
}
close $report

# Every base cell keeps its master, place, orientation and status, and no
# cell is added or removed: only wires, vias and connections change.
set cells_after [cell_states $block]
set changed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 159 "[llength $changed] base cells changed, [dict size $cells_before] before and\
    [dict size $cells_after] after: [lrange $changed 0 4]"
}
utl::info FLW 160 "[llength $used] spares used, no base cell changed, [llength $touched] nets routed again"

save_checkpoint 9_metal_eco
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/9_metal_eco.v
