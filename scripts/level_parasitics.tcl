# ==============================================================================
# level_parasitics.tcl  Parasitics of one level's layout as SPEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set database $::env(LEVEL_DB)
set spef     $::env(LEVEL_SPEF)

# ------------------------------------------------------------------------------
# Cells and layout
# ------------------------------------------------------------------------------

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
# Parasitics
# ------------------------------------------------------------------------------

# A layout with wires is extracted. A placed one is estimated from the cell
# positions with the platform's layer values, as placement itself times it.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file mkdir [file dirname $spef]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "INFO  $database: extracted from the routed wires into $spef"
} else {
  estimate_parasitics -placement -spef_file $spef
  puts "INFO  $database: estimated from placement into $spef"
}
