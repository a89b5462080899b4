# =============================================================================
# repair_options.tcl  Router-specific options of timing repair
# =============================================================================

# The layout scripts call repair_timing with OpenROAD's options and add the
# list named here for each use. With OpenROAD itself every list is empty.

# Hold repair pads only the ends that miss the margin. By default laypnr also
# pads ends that meet it narrowly.
dict set ::repair_options hold {-hold_missed_only}

# On a routed level, setup repair changes a few cells at a time and moves no
# cell, so that few nets lose their wires.
dict set ::repair_options eco_setup {-skip_cell_moves -few_cells}
dict set ::repair_options eco_hold  {-hold_missed_only -skip_cell_moves}
