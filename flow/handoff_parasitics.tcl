# =============================================================================
# handoff_parasitics.tcl  Hand-off SPEF of a final layout, one corner
# =============================================================================

set corners [list $::env(HANDOFF_CORNER)]
source [file dirname [info script]]/load.tcl
set_thread_count $::env(HANDOFF_THREADS)

# The layout is read as DEF, as sign-off reads it.
read_def $results/$::env(HANDOFF_STAGE).def

# -----------------------------------------------------------------------------
# Cut resistance
# -----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so the extractor would take
# every via as a short. Each cut gets the platform's via value in ohms, as
# sign-off sets them before it extracts.
set cut_ohms {
  V0  0.0
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6  8.2
  V7  8.2
  V8  6.3
  V9  6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The platform's rules hold one process corner, so every corner of the
# hand-off gets the same values from it.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
