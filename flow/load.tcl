# =============================================================================
# load.tcl  Libraries, settings and checkpoints for every stage
# =============================================================================

set_thread_count 8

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
# its name has one file for each corner (ss, tt, ff).
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty {*}$scene $lib
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty {*}$scene [string map [list %CORNER% [string tolower $corner]] $lib]
  }
}

# -----------------------------------------------------------------------------
# Repeated steps
# -----------------------------------------------------------------------------

# An unmatched object in the SDC is only a warning to the timer, so the
# messages are captured and any such warning stops the stage.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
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
  set expected 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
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

# Paths, slack, clock tree and area of a stage, for each loaded corner
proc report_stage {stage} {
  set report $::results/${stage}_timing.rpt
  file delete $report
  foreach corner [string tolower $::corners] {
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
