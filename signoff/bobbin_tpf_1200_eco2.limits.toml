kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8333

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "trace_tready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_input_beats_per_1000_cycles"
min = 875

[[goal]]
figure = "bench_burst_beats_accepted"
min = 1024

[[goal]]
figure = "die_area_um2"
max = 99562
