# SPEED GRADE 1.2 GHZ (BOBBIN_TPF_1200)
# Release 1.0's top constraints with clk_core and clk_phy at 833.3 ps (0.8333 ns) and every
# bound on a crossing at one fast-clock period. The port budgets are the specification's and
# stay in ps. clk_reg keeps its 10 ns. Release 1.0's file stays as it was.
# The sign-off mode files set sdc_mode before they source this file. Left unset, it
# gives the flow's constraints, which time func but leave scan_en free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

set_units -time ps -capacitance fF

# CLOCKS
if {$sdc_mode eq "shift"} {
  set fast_period 10000
} else {
  set fast_period 833.3
}

create_clock -name clk_core -period $fast_period [get_ports clk_core]
create_clock -name clk_phy -period $fast_period [get_ports clk_phy]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE SETTINGS
if {$sdc_mode eq "func"} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift holds scan_en high and every reset inactive.
  set_case_analysis 1 [get_ports scan_en]
  # Resets stay released while the chains shift.
  set_case_analysis 1 [get_ports {rst_core_n rst_phy_n rst_reg_n}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Every mode takes the same port budgets. They are loose in shift at 10 ns.

# CLK_CORE: TRACE PORT
set core_clock [at_mean_arrival clk_core]
set trace_inputs [get_ports {trace_tvalid trace_tdata[*] trace_tkeep[*] trace_tlast}]

set_input_delay {*}$core_clock -max 400 $trace_inputs
set_input_delay {*}$core_clock -min 0 $trace_inputs
set_output_delay {*}$core_clock -max 450 [get_ports trace_tready]
set_output_delay {*}$core_clock -min 0 [get_ports trace_tready]

# CLK_PHY: PHY PORT
set phy_clock [at_mean_arrival clk_phy]

set_input_delay {*}$phy_clock -max 400 [get_ports {phy_ready[*]}]
set_input_delay {*}$phy_clock -min 0 [get_ports {phy_ready[*]}]
set_output_delay {*}$phy_clock -max 350 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$phy_clock -min 0 [get_ports {phy_tx_data[*]}]

# CLK_REG: REGISTER PORT
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$reg_clock -max 5000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# SCAN CHAIN PORTS
# Chain 2n of lane n and chains 16 to 20 shift on clk_core, chain 2n+1 and chain 21 on
# clk_phy, and chain 22 on clk_reg. They take the trace port's budgets.
set core_chains {16 17 18 19 20}
set phy_chains {21}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend core_chains [expr {2 * $lane}]
  lappend phy_chains [expr {2 * $lane + 1}]
}

foreach {clock chains} [list $core_clock $core_chains $phy_clock $phy_chains $reg_clock {22}] {
  set chain_inputs [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
  set chain_outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
  set_input_delay {*}$clock -max 400 $chain_inputs
  set_input_delay {*}$clock -min 0 $chain_inputs
  set_output_delay {*}$clock -max 450 $chain_outputs
  set_output_delay {*}$clock -min 0 $chain_outputs
}

# RESET SYNCHRONISERS
set data_reset_capture [get_cells {u_core_reset_sync.capture_n* u_phy_reset_sync.capture_n*}]
set reg_reset_capture [get_cells {u_reg_reset_sync.capture_n*}]
set reg_reset_source [get_cells {u_reg_reset_sync.stable_n*}]
set handshake_reset_capture [get_cells {u_regs.u_core_handshake_reset.capture_n* u_regs.u_phy_handshake_reset.capture_n*}]

# The port resets are asynchronous and reach only the first flop of a synchroniser. The
# path is bounded to one clk_core period instead of being timed against a clock.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_core_n rst_phy_n}] -to $data_reset_capture
# A capture one cycle late is absorbed by the second flop, so hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_phy_n}] -to $data_reset_capture

# Asynchronous register reset into its synchroniser, bounded like the data-path reset.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_capture

# The synchronised register reset restarts the status handshakes through synchronisers of
# its own in clk_core and clk_phy.
set_max_delay 833.3 -ignore_clock_latency -from $reg_reset_source -to $handshake_reset_capture
# Synchroniser first stage, so hold is not checked.
set_false_path -hold -from $reg_reset_source -to $handshake_reset_capture

# REGISTER HANDSHAKES
# Each register crossing passes a request and an acknowledge through tpf_sync. The
# exceptions are set crossing by crossing, because the scan chains link flops of different
# crossings in one clock, and those links must keep their hold checks.
foreach crossing {u_idle_close_crossing u_link_enable_crossing u_frame_count_crossing u_phy_status_crossing} {
  set request_source [get_cells u_regs.$crossing.req_q*]
  set request_capture [get_cells u_regs.$crossing.u_req_sync.capture*]
  set acknowledge_source [get_cells u_regs.$crossing.ack_q*]
  set acknowledge_capture [get_cells u_regs.$crossing.u_ack_sync.capture*]
  set held_value [get_cells u_regs.$crossing.hold_q*]
  set value_copy [get_cells u_regs.$crossing.copy_q*]

  # Request into the destination domain, bounded to one fast-clock period.
  set_max_delay 833.3 -ignore_clock_latency -from $request_source -to $request_capture
  # Synchronised request, so hold is not checked.
  set_false_path -hold -from $request_source -to $request_capture

  # Acknowledge back into the source domain, bounded like the request.
  set_max_delay 833.3 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_capture
  # Synchronised acknowledge, so hold is not checked.
  set_false_path -hold -from $acknowledge_source -to $acknowledge_capture

  # The held value is copied only after the request has passed its synchroniser, so it has
  # been stable for two destination cycles. The bound keeps its skew well inside that.
  set_max_delay 833.3 -ignore_clock_latency -from $held_value -to $value_copy
  # Stable when the copy loads, so hold is not checked.
  set_false_path -hold -from $held_value -to $value_copy
}
