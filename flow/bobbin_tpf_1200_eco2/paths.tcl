# ECO 2 PATHS ON THE ECO LAYOUT
# Slack of the new paths with the parasitics extracted from the ECO's final layout, under the
# grade's functional constraints and the ECO's own.
define_corners slow fast
foreach file $::env(PATHS_SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(PATHS_FAST_LIBERTY) {
  read_liberty -corner fast $file
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
foreach file $::env(PATHS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set report [open $::env(PATHS_REPORT) w]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "PATHS FAILED: no path for $args"
    exit 1
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

foreach {label endpoint} {
  "P, pending flop" spare_band5_ff0/D
  "hold bit" spare_band5_ff1/D
  "S, sticky flop" spare_reg1_ff0/D
  "read data bit 2" u_regs.rdata_q\[2\]$_SDFF_PP0_/D
} {
  set line [format "PATH %-18s setup SS %8s ps  hold FF %8s ps" $label \
    [worst -to [get_pins $endpoint] -path_delay max -corner slow] \
    [worst -to [get_pins $endpoint] -path_delay min -corner fast]]
  puts $line
  puts $report $line
}
set line [format "PATH %-18s setup SS %8s ps against the 833.3 ps bound" "hold bit to S" \
  [worst -from [get_cells spare_band5_ff1] -to [get_pins spare_reg1_ff0/D] -path_delay max -corner slow]]
puts $line
puts $report $line
close $report
report_checks -from [get_cells spare_band5_ff1] -to [get_pins spare_reg1_ff0/D] -path_delay max -corner slow \
  -digits 1 -fields {cap slew}
report_checks -to [get_pins spare_band5_ff0/D] -path_delay max -corner slow -digits 1
report_checks -to [get_pins spare_band5_ff1/D] -path_delay max -corner slow -digits 1
