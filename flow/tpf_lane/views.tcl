foreach file $::env(LANE_LIBERTY) {
  read_liberty $file
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(LANE_RC)
estimate_parasitics -placement

set corner $::env(LANE_CORNER)
write_timing_model -library_name tpf_lane_$corner -cell_name tpf_lane $::env(LANE_LIB_OUT)
