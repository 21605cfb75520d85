kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 5.0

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_buffer_words"
min = 256

[[goal]]
figure = "die_area_um2"
max = 3891
