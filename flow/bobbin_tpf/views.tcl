foreach file $::env(TOP_VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(TOP_VIEWS_ODB)

# Port budgets are taken from the mean arrival of the routed tree.
set ::clock_tree_built 1
foreach file $::env(TOP_VIEWS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEWS_SPEF)
report_parasitic_annotation

set corner $::env(TOP_VIEWS_CORNER)
write_timing_model -library_name bobbin_tpf_$corner -cell_name bobbin_tpf $::env(TOP_VIEWS_LIB_OUT)
