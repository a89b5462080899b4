# ==============================================================================
# flat_power.tcl  Power of the flat top from one bench run's activity
# ==============================================================================

source [file dirname [info script]]/flat_design.tcl

set activity $::env(POWER_SAIF)
set report   $::env(POWER_REPORT)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $activity
tee -variable annotation {report_activity_annotation}
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  set unannotated 0
}
set pins [expr {$annotated + $unannotated}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

tee -variable groups {report_power -format json -digits 6}
report_power

# ------------------------------------------------------------------------------
# Power by partition
# ------------------------------------------------------------------------------

# Each leaf cell is put in the group that report_power gives it: macros, then
# cells whose every output is in a clock network, then sequential cells. A
# lane's cells go to its instance and every other cell to the top.
set scene [sta::cmd_scene]
set parts [concat $instances top]
set kinds {internal switching leakage total}
foreach part $parts {
  foreach group {Sequential Combinational Clock Macro Pad} {
    foreach kind $kinds {
      set split($part,$group,$kind) 0.0
    }
  }
}
set macros {}

set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set part [lindex [split $name /] 0]
  if {$part ni $instances} {
    set part top
  }

  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group Macro
  } else {
    set clock 1
    set terminals [$inst pin_iterator]
    while {[$terminals has_next]} {
      set pin [$terminals next]
      if {[$pin is_driver] && ![sta::is_clock $pin]} {
        set clock 0
        break
      }
    }
    $terminals finish
    if {$clock} {
      set group Clock
    } elseif {[get_property $cell is_sequential]} {
      set group Sequential
    } else {
      set group Combinational
    }
  }

  set power [sta::instance_power $inst $scene]
  foreach kind $kinds value $power {
    set split($part,$group,$kind) [expr {$split($part,$group,$kind) + $value}]
  }
  if {$group eq "Macro"} {
    lappend macros [format {{"instance": "%s", "cell": "%s", "partition": "%s", "internal": %.6e, "switching": %.6e, "leakage": %.6e, "total": %.6e}} \
      $name [get_name $cell] $part {*}$power]
  }
}
$leaves finish

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set entries {}
foreach part $parts {
  set groups_of_part {}
  foreach group {Sequential Combinational Clock Macro Pad} {
    set values {}
    foreach kind $kinds {
      lappend values [format {"%s": %.6e} $kind $split($part,$group,$kind)]
    }
    lappend groups_of_part "\"$group\": {[join $values {, }]}"
  }
  lappend entries "  \"$part\": {[join $groups_of_part {, }]}"
}

set file [open $report w]
puts $file "{\"activity\": \"$activity\", \"annotated_pins\": $annotated, \"pins\": $pins,"
puts $file " \"groups\": $groups,"
puts $file " \"partitions\": {\n[join $entries ",\n"]},"
puts $file " \"macros\": \[\n  [join $macros ",\n  "]\]}"
close $file
