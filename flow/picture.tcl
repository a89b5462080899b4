# =============================================================================
# picture.tcl  Layout picture of a checkpoint
# =============================================================================

source [file dirname [info script]]/load.tcl

read_def $results/$::env(PICTURE_STAGE).def

# Supply straps hidden, so the cells under them show
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
