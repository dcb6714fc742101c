# =============================================================================
# signoff_extraction.tcl    Routed block's parasitics as sign-off extracts them
# =============================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance in ohms per cut
# The kit's LEF gives the cut layers none, and sign-off's extraction sets
# these values, which setRC.tcl gives the estimates in kilohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
