foreach file $::env(LANE_LIBERTY) {
  read_liberty $file
}
read_db $::env(LANE_ODB)

# The budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

set corner $::env(LANE_CORNER)
write_timing_model -library_name tpf_lane_$corner -cell_name tpf_lane $::env(LANE_LIB_OUT)
