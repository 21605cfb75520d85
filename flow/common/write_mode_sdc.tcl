# The mode SDC counts the port budgets from the routed tree's mean clock arrival, so it is
# read on the final layout with its parasitics and written back with every budget resolved.
foreach file $::env(MODE_LIBERTY) {
  read_liberty $file
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

write_sdc -no_timestamp $::env(MODE_SDC_OUT)
