include = "signoff/bobbin_tpf_1200_eco2.limits.toml"
design = "designs/bobbin_tpf_1200_eco2.json"

[files]
synth = "build/bobbin_tpf_1200_eco2/synth_depth1/bobbin_tpf.v"
def = "build/bobbin_tpf_1200_eco2/final/bobbin_tpf.def"
gds = "build/bobbin_tpf_1200_eco2/final/bobbin_tpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/bobbin_tpf_func.sdc", "constraints/eco2/bobbin_tpf_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/bobbin_tpf_shift.sdc", "constraints/eco2/bobbin_tpf_eco2.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "tpf_lane"
lef = "build/tpf_lane_1200_spares/views/tpf_lane.lef"
gds = "build/tpf_lane_1200_spares/final/tpf_lane.gds"
lib = { slow = "build/tpf_lane_1200_spares/views/tpf_lane_SS.lib", typical = "build/tpf_lane_1200_spares/views/tpf_lane_TT.lib", fast = "build/tpf_lane_1200_spares/views/tpf_lane_FF.lib" }
report = "build/signoff/tpf_lane_1200_spares_full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Scan ports and the shift mode's functional ports, beyond the specification's budgets
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "trace_tready"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Unused write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 15, so the register map ignores those write data bits"

# Clock domain crossings of the top level
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_frame_count_crossing.ack_q", "u_regs.u_frame_count_crossing.req_q", "u_regs.u_idle_close_crossing.ack_q", "u_regs.u_idle_close_crossing.req_q", "u_regs.u_link_enable_crossing.ack_q", "u_regs.u_link_enable_crossing.req_q", "u_regs.u_phy_status_crossing.ack_q", "u_regs.u_phy_status_crossing.req_q"]
reason = "four-phase handshake levels, each into a two-flop tpf_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_phy_status_crossing.hold_q", "u_regs.u_link_enable_crossing.hold_q", "u_regs.u_idle_close_crossing.hold_q", "u_regs.u_frame_count_crossing.hold_q", "spare_band5_ff1"]
to = ["u_regs.u_phy_status_crossing.copy_q", "u_regs.u_link_enable_crossing.copy_q", "u_regs.u_idle_close_crossing.copy_q", "u_regs.u_frame_count_crossing.copy_q", "spare_reg1_ff0"]
reason = "held data: the source holds it stable while its request is high, and the copy loads only on the synchronised request. READY_DROP's hold bit (spare_band5_ff1, the snapshot's 43rd bit) and sticky bit (spare_reg1_ff0, set at a capture) are spare flip-flops of the base and keep their names"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_phy_n"]
to = ["u_core_reset_sync.capture_n", "u_phy_reset_sync.capture_n"]
reason = "asynchronous data-path resets, ANDed and crossed once into each domain by tpf_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.capture_n"]
reason = "asynchronous register reset, crossed into clk_reg by tpf_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reg_reset_sync.stable_n"]
reason = "the register reset restarts the status handshakes' source sides, through a tpf_reset_sync in each data-path domain"

# RELEASE 2.1 KEPT
# A metal-only change: every cell, tap and fill of the base stays in its place and size, and
# only M1 to M4 and V1 to V3 may change.
[frozen]
start = "build/bobbin_tpf_1200_spares/final/bobbin_tpf.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 is made in metal alone on release 2.1's routed top: the spare cells of the base take READY_DROP's logic, their inputs move from the groups' tie cells to the new nets, and the changed nets are routed on M2 to M4, so every mask from V4 up stays as released"

# ECO TARGETS
# From the plan: no cell added, removed, moved or resized, and 41 changed nets (17 new, 19 that
# gain a branch, 4 tie nets of the groups used and the old read data net of bit 2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41

# PLANTED FAULTS
# Broken copies of the patched RTL that the top bench must reject (R1, R4 and the read rule).
[[fault]]
name = "ready_drop_on_flag_rise"
patch = "tests/cases/faults/eco2_flag_rise.patch"
fails = "bench"

[[fault]]
name = "ready_drop_first_capture_ignored"
patch = "tests/cases/faults/eco2_first_capture.patch"
fails = "bench"

[[fault]]
name = "ready_drop_read_keeps"
patch = "tests/cases/faults/eco2_read_keeps.patch"
fails = "bench"

[[fault]]
name = "ready_drop_clear_wins"
patch = "tests/cases/faults/eco2_clear_wins.patch"
fails = "bench"

[[fault]]
name = "ready_drop_sticky_without_reset"
patch = "tests/cases/faults/eco2_sticky_no_reset.patch"
fails = "bench"
