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

# Slow corner only: placement is timed and repaired at SS, 0.63 V, 100 C.
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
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
