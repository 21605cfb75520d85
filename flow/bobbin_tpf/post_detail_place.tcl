set ::env(TOP_STAGE_NAME) 3_place
source $::env(FLOW_DIR)/area_report.tcl

# TIMING AT THE SLOW CORNER
# Placement parasitics, ideal clocks, OCV derates from the constraints.
set timing $::env(REPORTS_DIR)/bobbin_tpf_3_place_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -format end > $::env(REPORTS_DIR)/bobbin_tpf_3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/bobbin_tpf_3_place_paths.rpt
