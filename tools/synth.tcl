set out_dir $::env(LANE_SYNTH_DIR)
set reports $out_dir/reports
file mkdir $reports

# LIBRARIES
# Slow corner. LVT comes first, so it gives the units, flops, ties and port buffers.
# The register file's view is in ns and pF, so it is read last.
foreach file $::env(LANE_LIBERTY) {
  read_liberty $file
}
foreach file $::env(LANE_MACRO_LIBERTY) {
  read_liberty $file
}
read_lef $::env(LANE_LEF)

# Only DFFHQN has a scan twin (SDFH) among the flops, and flops stay LVT. The clock gates
# that the RTL instantiates stay as they are.
set_dont_use $::env(LANE_DONT_USE)
set_thread_count $::env(LANE_THREADS)

# DESIGN
read_rtl -top tpf_lane $::env(LANE_RTL)

# Registers keep their source names and polarity, which the constraints, the scan swap
# and the register-level checks rely on.
set_reset_inputs {rst_core_n rst_phy_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(LANE_SDC)

# BUILD
synthesize -effort medium -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/tpf_lane.v
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt

# VT MIX
# Counted over standard cells, the register files aside.
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [format %.1f [expr {100.0 * $slvt / $cells}]]
set vt_report [open $reports/vt_mix.txt w]
puts $vt_report "standard_cells $cells"
puts $vt_report "slvt_cells $slvt"
puts $vt_report "slvt_share_pct $share"
close $vt_report
puts "Standard cells $cells, SLVT $slvt ($share%)"
