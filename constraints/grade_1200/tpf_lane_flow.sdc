# SPEED GRADE 1.2 GHZ (TPF_LANE_1200)
# Release 1.0's lane constraints with clk_core and clk_phy at 833.3 ps (0.8333 ns), every
# bound on a crossing at one period, and the port budgets derived again for that period in
# doc/lane_budgets.rst. Release 1.0's file stays as it was.
# The sign-off mode files set lane_mode before they source this file. Left unset, it gives
# the flow's constraints, which time func but leave scan_en free, so that hold on the scan
# paths behind the clock gates is repaired.
if {![info exists lane_mode]} {
  set lane_mode flow
}

set_units -time ps -capacitance fF

# CLOCKS
if {$lane_mode eq "shift"} {
  set lane_period 10000
} else {
  set lane_period 833.3
}

create_clock -name clk_core -period $lane_period [get_ports clk_core]
create_clock -name clk_phy -period $lane_period [get_ports clk_phy]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE SETTINGS
if {$lane_mode eq "func"} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # Scan shift holds scan_en high.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: WRITE PORT
set core_clock [at_mean_arrival clk_core]
set write_inputs [get_ports {rst_core_n wr_en wr_data[*] wr_frame_end wr_desc[*]}]

# The stripe bus registers sit in the band right above each lane, so the top's share of a
# write input is its short drop into the lane, not the 400 ps of a wire across the top.
set_input_delay {*}$core_clock -max 250 $write_inputs
set_input_delay {*}$core_clock -min 20 $write_inputs
# Every output must hold past the top register's hold time, so its minimum is negative.
set_output_delay {*}$core_clock -max 400 [get_ports wr_space]
set_output_delay {*}$core_clock -min -10 [get_ports wr_space]

# CLK_PHY: BONDING PORT
# bond_lane_id is tied off at the top and is read by the clk_phy block encoder.
set phy_clock [at_mean_arrival clk_phy]
set bond_inputs [get_ports {rst_phy_n bond_lane_id[*] bond_cmd[*]}]
set bond_outputs [get_ports {bond_stripe_ready bond_phy_ready}]

set_input_delay {*}$phy_clock -max 500 $bond_inputs
set_input_delay {*}$phy_clock -min 20 $bond_inputs
set_output_delay {*}$phy_clock -max 500 $bond_outputs
set_output_delay {*}$phy_clock -min -10 $bond_outputs

# CLK_PHY: PHY PORT
set_input_delay {*}$phy_clock -max 525 [get_ports phy_ready]
# phy_ready reaches the lane from the die pin through the top's port buffer, which earns no
# credit, so the minimum is the die pin's own 0 ps.
set_input_delay {*}$phy_clock -min 0 [get_ports phy_ready]
set_output_delay {*}$phy_clock -max 575 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$phy_clock -min -10 [get_ports {phy_tx_data[*]}]

# SCAN PORTS
# Chain 0 shifts on clk_core and chain 1 on clk_phy. scan_en reaches both domains.
# The scan inputs come from die pins through the top's port buffers, which earn no credit,
# so their minimum is the die pin's own 0 ps. scan_en is held in both modes, so its budget
# serves only the flow's repair.
set_input_delay {*}$core_clock -max 400 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$phy_clock -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$phy_clock -min 0 -add_delay [get_ports scan_en]

# A chain's input and output cross the top to a die pin with a budget of its own, so the
# top's share is that budget plus its wire and the lane's clock offset from the top's mean.
set_input_delay {*}$core_clock -max 650 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$phy_clock -max 650 [get_ports {scan_in[1]}]
set_input_delay {*}$phy_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_clock -max 675 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min -10 [get_ports {scan_out[0]}]
set_output_delay {*}$phy_clock -max 675 [get_ports {scan_out[1]}]
set_output_delay {*}$phy_clock -min -10 [get_ports {scan_out[1]}]

# DATA FIFO POINTERS
set write_gray [get_pins {u_buffer.write_gray*/CLK}]
set write_gray_capture [get_pins {u_buffer.u_write_sync.capture*/D}]
set read_gray [get_pins {u_buffer.read_gray*/CLK}]
set read_gray_capture [get_pins {u_buffer.u_read_sync.capture*/D}]

# The Gray write pointer crosses to clk_phy through a two-flop synchroniser. Only one bit
# changes per write, so the path is bounded to one period rather than timed between clocks.
set_max_delay 833.3 -ignore_clock_latency -from $write_gray -to $write_gray_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from $write_gray -to $write_gray_capture

# The Gray read pointer returns to clk_core the same way.
set_max_delay 833.3 -ignore_clock_latency -from $read_gray -to $read_gray_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from $read_gray -to $read_gray_capture

# DESCRIPTOR FIFO
set desc_write_gray [get_pins {u_buffer.u_desc_fifo.write_gray*/CLK}]
set desc_write_capture [get_pins {u_buffer.u_desc_fifo.u_write_sync.capture*/D}]
set desc_send_gray [get_pins {u_buffer.u_desc_fifo.send_gray*/CLK}]
set desc_send_capture [get_pins {u_buffer.u_desc_fifo.u_send_sync.capture*/D}]
set desc_entries [get_pins {u_buffer.u_desc_fifo.g_entry*stored*/CLK}]
set desc_readers [get_pins {u_buffer.check_words*/D u_buffer.u_desc_fifo.head_entry*/D}]

# The descriptor write pointer crosses to clk_phy in Gray code, bounded as the data pointers.
set_max_delay 833.3 -ignore_clock_latency -from $desc_write_gray -to $desc_write_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from $desc_write_gray -to $desc_write_capture

# The descriptor send pointer returns to clk_core in Gray code.
set_max_delay 833.3 -ignore_clock_latency -from $desc_send_gray -to $desc_send_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from $desc_send_gray -to $desc_send_capture

# An entry is read in clk_phy only after the synchronised write pointer has passed it, so
# it has been stable for at least two clk_phy edges. The path is bounded to one period.
set_max_delay 833.3 -ignore_clock_latency -from $desc_entries -to $desc_readers
# The entry holds until its slot is released through the send pointer, so hold is not checked.
set_false_path -hold -from $desc_entries -to $desc_readers
