# =============================================================================
# extract.tcl  Parasitics of a routed level for timing
# =============================================================================

source [file dirname [info script]]/load.tcl

read_def $::env(EXTRACT_DEF)

# Cut resistances in ohms, as in the platform's wire estimates. The technology
# LEF has none, and sign-off extracts with these.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
