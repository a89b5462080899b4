# =============================================================================
# load.tcl  Libraries, settings and checkpoints for every stage
# =============================================================================

# Threads of a stage, 8 unless LAYOUT_THREADS sets it
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results

proc setting {name value} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

source [file dirname [info script]]/settings/$design.tcl

# Options that the router adds to repair_timing for each use, where the tool
# has its own (REPAIR_OPTIONS names that file)
set ::repair_options {}
if {[info exists ::env(REPAIR_OPTIONS)] && $::env(REPAIR_OPTIONS) ne ""} {
  source $::env(REPAIR_OPTIONS)
}

proc repair_options {use} {
  if {[dict exists $::repair_options $use]} {
    return [dict get $::repair_options $use]
  }
  return {}
}

# -----------------------------------------------------------------------------
# Technology and cells
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Placement is timed and repaired at SS (0.63 V, 100 C) alone. A stage that
# names more corners before it sources this file gets one scene for each, and
# the SRAMs' typical-only views stand in every corner. A view with %CORNER% in
# its name has one file for each corner (ss, tt, ff). A stage that also names
# modes reads every corner's libraries into one set and makes its scenes
# itself (define_mode_scenes). SEQ_LIB_DIR names run-time copies of the
# sequential libraries in which the clock gates' conditional clock arcs always
# apply: with a gate's enable or test enable held at 1, the kit's condition
# stops the clock there, and the registers behind it go untimed.
if {![info exists corners]} {
  set corners SS
}
set by_corner [expr {[llength $corners] > 1 && ![info exists modes]}]
if {$by_corner} {
  define_corners {*}[string tolower $corners]
}
set scenes [string tolower $corners]
set read_libs {}
foreach corner $corners {
  set scene [expr {$by_corner ? [list -corner [string tolower $corner]] : {}}]
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      if {[string match *_SEQ_* $lib] && [info exists ::env(SEQ_LIB_DIR)]} {
        set lib $::env(SEQ_LIB_DIR)/[file tail $lib]
      }
      lappend corner_libs($corner) $lib
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    lappend corner_libs($corner) [string map [list %CORNER% [string tolower $corner]] $lib]
  }
  foreach lib $corner_libs($corner) {
    if {$by_corner || $lib ni $read_libs} {
      read_liberty {*}$scene $lib
      lappend read_libs $lib
    }
  }
}

# One scene for each mode and corner, named MODE_CORNER, with the mode's
# constraints from SDC_DIR/PREFIX_MODE_CORNER.sdc and the named parasitics
proc define_mode_scenes {sdc_dir prefix parasitics} {
  set ::scenes {}
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set sdc [output_offset_sdc $sdc_dir/${prefix}_$scene.sdc]
      read_constraints $sdc $scene
      define_scene $scene -mode $scene -liberty $::corner_libs($corner) -spef $parasitics
      lappend ::scenes $scene
    }
  }
}

# OUTPUT_SETUP_OFFSET lists clocks and a time in ps, {CLOCK PS ...}. The
# stages that repair or recover on the routed layout then time each output
# port of that clock with its late output delay raised by that much, so that
# they keep its setup slack above their floor by that offset as well. At the
# top it is the amount by which flat timing reads the output ports' budget
# tighter than the top's own timing: flat timing counts it from a register at
# the mean arrival of the whole die, which lies in a lane and is clocked
# earlier than the top's own reference. The plain constraints, which the
# final reports and sign-off read, are unchanged. Returns the file to read:
# the given one, or a copy with the raised delays under RESULTS_DIR.
proc output_offset_sdc {sdc} {
  if {![info exists ::env(OUTPUT_SETUP_OFFSET)] || $::env(OUTPUT_SETUP_OFFSET) eq ""} {
    return $sdc
  }
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set raised 0
  set out {}
  foreach line $lines {
    foreach {clock offset} $::env(OUTPUT_SETUP_OFFSET) {
      if {[regexp {^set_output_delay (\S+) (.*)$} $line -> value rest]
          && [string first "-clock \[get_clocks \{$clock\}\]" $rest] >= 0
          && [regexp {(^| )-max( |$)} $rest]} {
        set line [format "set_output_delay %.6f %s" [expr {$value + $offset}] $rest]
        incr raised
      }
    }
    lappend out $line
  }
  if {$raised == 0} {
    utl::error FLW 130 "OUTPUT_SETUP_OFFSET raised no late output delay in $sdc"
  }
  file mkdir $::results/offset_sdc
  set copy $::results/offset_sdc/[file tail $sdc]
  set file [open $copy w]
  puts $file "# Written by flow/load.tcl from [file tail $sdc]: late output delays raised by OUTPUT_SETUP_OFFSET"
  puts $file "# ($::env(OUTPUT_SETUP_OFFSET)) for the layout's own repair, $raised lines"
  puts -nonewline $file [join $out \n]
  close $file
  utl::info FLW 131 "[file tail $sdc]: $raised late output delays raised by OUTPUT_SETUP_OFFSET"
  return $copy
}

# -----------------------------------------------------------------------------
# Repeated steps
# -----------------------------------------------------------------------------

# An unmatched object in the SDC is only a warning to the timer, so the
# messages are captured and any such warning stops the stage.
proc read_constraints {sdc {mode {}}} {
  tee -variable log [list read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing|no match).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

proc save_checkpoint {stage} {
  write_db  $::results/$stage.odb
  write_def $::results/$stage.def
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::results/grid_$net.rpt
  }
}

# The scan enable must reach every scan flop and clock gate through a tree of
# buffers and inverters, with no net of the tree over the fanout limit.
# A clock gate whose output clocks an SRAM alone
proc sram_clock_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc check_scan_enable_tree {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
  set nets 0
  set levels 0
  set widest 0
  set reached 0
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      incr nets
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(SDF|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
          incr reached
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set queue $next
    incr levels
  }
  # The SRAMs' clock gates hold their test enable low, because scan shift
  # must leave the SRAMs unclocked. Spare flops are tied and on no chain.
  set expected 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match ICG* $master] && [sram_clock_gate $inst]) || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(SDF|ICG)} $master]} {
      incr expected
    }
  }
  utl::info FLW 70 "scan enable tree: $nets nets, $levels levels, largest fanout $widest, $reached of $expected scan flops and clock gates"
  if {$reached != $expected} {
    utl::error FLW 71 "[expr {$expected - $reached}] scan flops or clock gates are not reached through the scan enable's buffer tree"
  }
  if {$widest > $::env(SCAN_ENABLE_MAX_FANOUT)} {
    utl::error FLW 72 "a net of the scan enable tree has $widest loads, over $::env(SCAN_ENABLE_MAX_FANOUT)"
  }
  if {$levels < 2} {
    utl::error FLW 73 "the scan enable has no buffer tree"
  }
}

# Setup repair removes port buffers where the logic sits next to the pin, as
# at AHB inputs of the top, and sign-off wants a buffer at every port. Each
# port that meets logic gets its buffer back after repair, held against later
# repair. The scan enable gets its buffer tree from repair_design.
proc buffer_bare_ports {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::env(SCAN_ENABLE)
        || [sta::is_clock [sta::find_pin [$bterm getName]]]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer -net_name port_buffer]
      set_dont_touch $buffer
      utl::info FLW 31 "[$bterm getName] buffered again after repair"
    }
  }
}

# Paths, slack, clock tree and area of a stage, for each scene
proc report_stage {stage} {
  set report $::results/${stage}_timing.rpt
  file delete $report
  foreach corner $::scenes {
    set scene [sta::find_scene $corner]
    tee -file $report -append [list report_checks -corner $corner -path_delay max -group_path_count 3 -fields {slew cap fanout}]
    tee -file $report -append [list report_checks -corner $corner -path_delay min -group_path_count 3]
    tee -file $report -append [list report_clock_skew -corner $corner]
    tee -file $report -append [list report_clock_skew -hold -corner $corner]
    tee -file $report -append [list report_clock_latency -scenes $corner]
    set summary [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    tee -file $report -append [list puts $summary]
  }
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append {report_design_area}
}

# -----------------------------------------------------------------------------
# Hold ends by class
# -----------------------------------------------------------------------------

# Class of a hold path from its start and end pins, in the order of the list
proc hold_class {start end} {
  set block [ord::get_db_block]
  foreach pin [list $start $end] side {start end} {
    set name [get_full_name $pin]
    set port($side) [expr {[string first / $name] < 0}]
    set inst($side) [file dirname $name]
    set term($side) [file tail $name]
    set master($side) ""
    if {!$port($side)} {
      set master($side) [[[$block findInst $inst($side)] getMaster] getName]
    }
    set block_pin($side) [expr {!$port($side) && [[[$block findInst $inst($side)] getMaster] isBlock]}]
  }
  set lane_end [expr {$block_pin(end) && ![string match fakeram* $master(end)]}]
  set lane_start [expr {$block_pin(start) && ![string match fakeram* $master(start)]}]
  if {$term(end) eq "SI" || ($term(end) eq "D" && [string match DLL* $master(end)])
      || ($lane_end && [string match test_scan_in* $term(end)])
      || ($port(end) && [string match test_scan_out* $term(end)])
      || ($port(start) && [string match test_scan_in* $term(start)])} {
    return scan
  }
  if {($port(start) && [string match *rst_n $term(start)]) || [string match *reset* $inst(start)]
      || [regexp {(^|[._])rst} $inst(start)] || $term(end) in {RESETN SETN}} {
    return reset
  }
  if {$lane_end} {
    return spine_to_lane
  }
  if {$lane_start} {
    return lane_to_spine
  }
  if {[string match fakeram* $master(end)]} {
    return sram_input
  }
  if {($port(start) && [string match test_* $term(start)]) || ($port(end) && [string match test_* $term(end)])} {
    return test_pin
  }
  if {$port(start) || $port(end)} {
    return port
  }
  return other
}

# Every end below the hold margin in each scene, by class, before repair.
# Writes STAGE_hold_ends.tsv and returns a dict from end pin to class.
proc report_hold_ends {stage margin} {
  set file [open $::results/${stage}_hold_ends.tsv w]
  puts $file "scene\tclass\tslack_ps\tend\tstart"
  set classes {}
  foreach scene $::scenes {
    set counts {}
    set worst {}
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set class [hold_class $start_pin $end_pin]
      dict set classes [get_full_name $end_pin] $class
      puts $file [format "%s\t%s\t%.2f\t%s\t%s" $scene $class $slack [get_full_name $end_pin] [get_full_name $start_pin]]
      dict incr counts $class
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    dict for {class count} $counts {
      utl::info FLW 110 [format "%s %s: %d ends under %.1f ps of hold slack as %s, worst %.2f ps" \
        $stage $scene $count $margin $class [dict get $worst $class]]
    }
  }
  close $file
  return $classes
}

# Hold buffers that a repair added, by the class of the ends in their fanout
# cone. A buffer whose cone reaches ends of several classes counts as shared.
proc report_hold_buffers {stage classes before} {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set found {}
    set seen {}
    set queue [list $inst]
    for {set depth 0} {$depth < 12 && [llength $queue] > 0} {incr depth} {
      set next {}
      foreach cell $queue {
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            set other [$load getInst]
            if {[$load isOutputSignal] || [dict exists $seen [$other getName]]} {
              continue
            }
            set master [$other getMaster]
            set name [string map {\\ {}} [$other getName]]/[[$load getMTerm] getName]
            if {[dict exists $classes $name]} {
              dict set found [dict get $classes $name] 1
            } elseif {![$master isSequential] && ![$master isBlock]} {
              dict set seen [$other getName] 1
              lappend next $other
            }
          }
          foreach port [[$output getNet] getBTerms] {
            if {[dict exists $classes [$port getName]]} {
              dict set found [dict get $classes [$port getName]] 1
            }
          }
        }
      }
      set queue $next
    }
    set class [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : ([dict size $found] ? "shared" : "none")}]
    dict incr counts $class
  }
  dict for {class count} $counts {
    utl::info FLW 111 "$stage: $count hold buffers feed $class ends"
  }
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
