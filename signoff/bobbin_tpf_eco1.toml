include = "signoff/bobbin_tpf_eco1.limits.toml"
design = "designs/bobbin_tpf_eco1.json"

[files]
synth = "build/bobbin_tpf_eco1/synth_depth1/bobbin_tpf.v"
def = "build/bobbin_tpf_eco1/final/bobbin_tpf.def"
gds = "build/bobbin_tpf_eco1/final/bobbin_tpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/bobbin_tpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bobbin_tpf_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "tpf_lane"
lef = "build/tpf_lane/views/tpf_lane.lef"
gds = "build/tpf_lane/final/tpf_lane.gds"
lib = { slow = "build/tpf_lane/views/tpf_lane_SS.lib", typical = "build/tpf_lane/views/tpf_lane_TT.lib", fast = "build/tpf_lane/views/tpf_lane_FF.lib" }
report = "build/signoff/tpf_lane_full/report.json"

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
from = ["u_regs.u_phy_status_crossing.hold_q", "u_regs.u_link_enable_crossing.hold_q", "u_regs.u_idle_close_crossing.hold_q", "u_regs.u_frame_count_crossing.hold_q"]
to = ["u_regs.u_phy_status_crossing.copy_q", "u_regs.u_link_enable_crossing.copy_q", "u_regs.u_idle_close_crossing.copy_q", "u_regs.u_frame_count_crossing.copy_q"]
reason = "held data: the source holds it stable while its request is high, and the copy loads only on the synchronised request"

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

# RELEASE 1.0 KEPT
# Cell logic is left out of keep, since the ECO changes the function of the bonding
# controller by design. equiv and rtl judge the new function.
[frozen]
start = "build/bobbin_tpf/final/bobbin_tpf.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_bond_ctrl.ready_dropped$_DFF_P_",   # new flag flop, a new clk_phy sink, and the scan link into it
  "eco1_flag_inverter",                  # new cell, the flag's true value
  "eco1_link_enable_gate",               # new cell, link_enable_q's copy masked by the flag
  "eco1_phy_ready_gate",                 # new cell, any phy_ready copy low
  "eco1_flag_next_gate",                 # new cell, the flag's next state
  "_18970_",                             # old cone: its link_enable input now comes from eco1_link_enable_gate
  "u_bond_ctrl.stripe_started$_DFF_P_",  # scan link: its scan input now comes from the flag
]
reason = "ECO 1 adds the ready-drop flag of tpf_bond_ctrl: one scan flip-flop on the nearest clk_phy leaf and four gates in free sites beside the controller, one input of the link condition's OR tree moved to the masked enable, and the flag stitched into chain 21 between two units. No cell of the old cone fell out of use, so none is removed."

# ECO TARGETS
# From the cone in the plan: the flag flip-flop and four gates, nothing removed, moved or
# resized.
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# PLANTED FAULTS
# The held drop acts only after a TRAILER, so an idle link never trains again. The
# controller's unit bench and the top bench must both reject it.
[[fault]]
name = "drop_after_trailer_unit"
patch = "tests/cases/faults/eco1_drop_after_trailer.patch"
command = "make eco-unit-as-built THREADS=4"
says = "FAIL seed"

[[fault]]
name = "drop_after_trailer_bench"
patch = "tests/cases/faults/eco1_drop_after_trailer.patch"
fails = "bench"
