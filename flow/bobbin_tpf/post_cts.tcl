# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which is only known
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
estimate_parasitics -placement
uplevel #0 [list source $::env(TOP_FLOW_SDC)]
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/bobbin_tpf_4_cts.rpt
report_clock_skew > $report
report_clock_latency > $::env(REPORTS_DIR)/bobbin_tpf_4_cts_latency.rpt
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/bobbin_tpf_4_cts_ends.rpt
foreach corner [sta::corners] {
  report_checks -corner [$corner name] -path_delay min -group_path_count 10 -format end \
    >> $::env(REPORTS_DIR)/bobbin_tpf_4_cts_ends.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/bobbin_tpf_4_cts_paths.rpt
