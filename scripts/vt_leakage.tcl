# ==============================================================================
# vt_leakage.tcl  Cells by threshold and leakage of one level
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set database $::env(LEVEL_DB)
set report   $::env(LEVEL_REPORT)

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib {fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$lib.lib
}
read_db $database

# ------------------------------------------------------------------------------
# Cells by threshold
# ------------------------------------------------------------------------------

# Taps, fill and decap cells have no logic and are not counted.
set flavours {R 0 L 0 SL 0}
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}

# ------------------------------------------------------------------------------
# Leakage at SS
# ------------------------------------------------------------------------------

tee -variable groups {report_power -format json -digits 6}
set file [open $report w]
puts $file "{\"database\": \"$database\", \"physical_cells\": $physical,"
puts $file " \"cells\": {\"R\": [dict get $flavours R], \"L\": [dict get $flavours L], \"SL\": [dict get $flavours SL]},"
puts $file " \"groups\": $groups}"
close $file
