# =============================================================================
# handoff_sdc.tcl  Stand-alone SDC of one mode and corner
# =============================================================================

set corners [list $::env(HANDOFF_CORNER)]
source [file dirname [info script]]/load.tcl
set_thread_count $::env(HANDOFF_THREADS)

set stage $::env(HANDOFF_STAGE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_SDC)

read_db $results/$stage.odb
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Constraints as sign-off reads them
# -----------------------------------------------------------------------------

# The port budgets ask the timer for the clock arrival at the registers, so
# the tree counts as built and every real clock is propagated.
set ::clock_tree_built 1
read_constraints $mode_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# -----------------------------------------------------------------------------
# Stand-alone copy
# -----------------------------------------------------------------------------

# The timer writes back what it holds, so the reference pin chosen for the
# budgets and every derived value become plain commands.
write_sdc -digits 6 $out
