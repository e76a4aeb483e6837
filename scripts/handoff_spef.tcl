# SPEF of a routed level at each corner. The kit has one set of extraction rules, so
# the corners' files hold the same parasitics.

read_db $::env(HANDOFF_DB)

# Via resistance in ohms per cut from the platform's setRC.tcl, with V9 as V8; the
# technology LEF gives none, and sign-off's extraction sets the same figures.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach spef $::env(HANDOFF_SPEF) {
  write_spef $spef
}
