define_corners slow fast
foreach file $::env(VIEWS_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(VIEWS_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(TOP_VIEWS_ODB)

set ::clock_tree_built 1
foreach file $::env(TOP_VIEWS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TOP_VIEWS_SPEF)
read_spef -corner fast $::env(TOP_VIEWS_SPEF)

write_timing_model -corner fast -library_name bobbin_tpf_FF -cell_name bobbin_tpf $::env(TOP_VIEWS_LIB_OUT)
