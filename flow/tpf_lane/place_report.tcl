foreach file $::env(LANE_LIBERTY) {
  read_liberty $file
}
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(LANE_RC)
estimate_parasitics -placement

# SETUP AT SS WITH OCV
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# HOLD BEFORE THE CLOCK TREE
report_worst_slack -min -digits 1

# SIZE
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(LANE_DEF)
