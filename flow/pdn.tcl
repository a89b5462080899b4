# =============================================================================
# pdn.tcl  Supply nets, standard-cell, SRAM and lane grids
# =============================================================================

source [file dirname [info script]]/load.tcl

read_db $results/1_floorplan.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

if {$::env(PDN_PIN_LAYER) ne ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps from M5 up; a layer without a setting has none
set below M2
foreach layer {M5 M6 M7 M8 M9} {
  if {![info exists ::env(PDN_${layer}_STRAP)] || $::env(PDN_${layer}_STRAP) eq ""} {
    continue
  }
  lassign $::env(PDN_${layer}_STRAP) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set cut_pitch [dict get [concat {M2 {} M5 {} M6 {} M7 {} M8 {}} $::env(PDN_CUT_PITCH)] $below]
  if {$cut_pitch ne ""} {
    add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $below $layer]
  }
  set below $layer
}

# -----------------------------------------------------------------------------
# SRAM and lane grids
# -----------------------------------------------------------------------------

set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend srams [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}

# The SRAM supplies are M4 bars across the macro. Denser M5 straps over each
# macro pick them up and land on the M6 straps above. The macro grids have no
# halo, so the core straps run up to each macro and reach the rails of the
# first rows beyond its keep-out.
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {0 0 0 0}
  lassign $::env(PDN_MACRO_M5_STRAP) width spacing pitch offset
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# A lane's supply pins are its M6 straps, which the top's M7 straps cross.
if {[llength $partitions] > 0} {
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [lsort -unique $partitions] -halo {0 0 0 0}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch [dict get $::env(PDN_CUT_PITCH) M6]
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/grid_$net.rpt
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Bumps stand on a square grid centred on the die, VDD and VSS alternating as
# on a checkerboard, and each feeds only the M9 straps of its net under its
# square pad. The feed points go to sign-off as its power sources.
if {[info exists ::env(BUMP_PITCH)]} {
  set dbu   [$block getDbUnitsPerMicron]
  set pitch $::env(BUMP_PITCH)
  set half  [expr {$::env(BUMP_SIZE) / 2.0}]
  set die   [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(floor(($width - 2 * $half) / $pitch)) + 1}]
  set rows    [expr {int(floor(($height - 2 * $half) / $pitch)) + 1}]
  set first_x [expr {($width - ($columns - 1) * $pitch) / 2.0}]
  set first_y [expr {($height - ($rows - 1) * $pitch) / 2.0}]

  set sources [dict create VDD {} VSS {}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$first_x + $i * $pitch}]
      set y [expr {$first_y + $j * $pitch}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {abs($strap_x - $x) < $half} {
            foreach dy [list [expr {-$half / 2.0}] 0.0 [expr {$half / 2.0}]] {
              dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
            }
          }
        }
      }
    }
  }

  set file [open $results/power_sources.toml w]
  puts $file "# [string repeat = 78]"
  puts $file "# ${design}_power.toml  Bump feed points of the supply nets"
  puts $file "# [string repeat = 78]"
  puts $file ""
  puts $file "# Generated by flow/pdn.tcl from the power grid of $design"
  puts $file "# (make power-sources-top). [expr {$columns * $rows}] bumps of $::env(BUMP_SIZE) um on a $pitch um grid centred on"
  puts $file [format "# the die of %.3f x %.3f um, with M9 feed points under each pad." $width $height]
  puts $file ""
  puts $file "\[power\]"
  foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
  }
  close $file
  utl::info FLW 60 "[expr {$columns * $rows}] bumps ($columns x $rows), [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
}

save_checkpoint 2_pdn
