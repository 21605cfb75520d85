# PIN SIDES
# The write port, bonding ports, clocks, resets and scan come down from the band above
# the lane row. They keep to the span between the register file columns.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set column_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_width [[$inst getMaster] getWidth]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set span_start [expr {double([$core xMin] + $column_width + $halo) / $dbu}]
set span_end [expr {double([$core xMax] - $column_width - $halo) / $dbu}]

set top_ports [get_ports {clk_core clk_phy rst_core_n rst_phy_n wr_* bond_* scan_*}]
set_io_pin_constraint -region top:$span_start-$span_end -pin_names $top_ports

# The PHY word leaves on the bottom edge in bit order, next to the gearbox.
set phy_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend phy_bits "phy_tx_data\[$bit\]"
}
set_io_pin_constraint -region bottom:* -group -order -pin_names [get_ports $phy_bits]
set_io_pin_constraint -region bottom:* -pin_names [get_ports phy_ready]
