foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so the extraction would leave every via
# out. These are the kit's values per cut in ohms (the platform's set_layer_rc -via, in
# kilohms there). V9 carries supply only and takes V8's value.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit's rules hold one process corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
