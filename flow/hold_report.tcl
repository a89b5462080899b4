# =============================================================================
# hold_report.tcl  Hold slack by class on the final layout
# =============================================================================

# Every end within HOLD_WINDOW ps of hold slack, in every mode at SS and FF,
# on the final layout's extracted parasitics and plain constraints, as the
# ECO times them
set corners {SS FF}
set modes [split $::env(ECO_MODES)]
source [file dirname [info script]]/load.tcl

read_db $results/$::env(HOLD_STAGE).odb
read_spef -name final $results/$::env(HOLD_STAGE).spef
define_mode_scenes $results/sdc $::env(HOLD_STAGE) final
report_hold_ends $::env(HOLD_STAGE)_final $::env(HOLD_WINDOW)
