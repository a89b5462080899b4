# =============================================================================
# spares_picture.tcl  Placement picture of the die, for the spare clusters
# =============================================================================

source [file dirname [info script]]/load.tcl

read_def $results/4_spares.def

# The image spans the die exactly, so that a point in microns maps to a pixel
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
