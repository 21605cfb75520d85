# TIMING REPAIR
# One setup repair here closes what the placement's own repair leaves on the top's longest
# paths.
set timing $::env(REPORTS_DIR)/bobbin_tpf_3_place_timing.rpt
set before [open $timing w]
puts $before "before repair"
close $before
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing
# This stage leaves the cell list unset, so the repair would take the barred sizes.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement

set ::env(TOP_STAGE_NAME) 3_place
source $::env(FLOW_DIR)/area_report.tcl

# TIMING AT THE SLOW CORNER
# Placement parasitics, ideal clocks, OCV derates from the constraints.
set after [open $timing a]
puts $after "after repair"
close $after
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -format end > $::env(REPORTS_DIR)/bobbin_tpf_3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/bobbin_tpf_3_place_paths.rpt

# WATCHED PATHS
# The ready output is one gate from its flop at depth 1, and the packer's null count into
# the compaction network is the longest path in the RTL.
set watched $::env(REPORTS_DIR)/bobbin_tpf_3_place_watched.rpt
report_checks -path_delay max -to [get_ports trace_tready] -fields {slew cap fanout} > $watched
report_checks -path_delay max -from [get_cells u_packer.a_nulls*] -to [get_cells u_packer.b_data*] \
  -fields {fanout} >> $watched
