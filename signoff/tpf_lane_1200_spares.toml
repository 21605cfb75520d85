include = "signoff/tpf_lane_1200_spares.limits.toml"
design = "designs/tpf_lane_1200_spares.json"

[files]
synth = "build/tpf_lane_1200_spares/synth/tpf_lane.v"
def = "build/tpf_lane_1200_spares/final/tpf_lane.def"
gds = "build/tpf_lane_1200_spares/final/tpf_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/tpf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/tpf_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Lane boundary budgets of the 1.2 GHz grade, derived in doc/lane_budgets.rst
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.02, 0.25]
output_ns = [0.01, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_phy_n"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "bond_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]
output_ns = [0.01, 0.5]

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.01, 0.675]

[[timing.port]]
name = "phy_ready"
modes = ["func"]
input_ns = [0.0, 0.525]

[[timing.port]]
name = "phy_tx_data*"
modes = ["func"]
output_ns = [0.01, 0.575]

# Clock domain crossings of the lane buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray", "u_buffer.u_desc_fifo.send_gray", "u_buffer.u_desc_fifo.write_gray", "u_buffer.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per update, each bit into a two-flop tpf_sync in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.u_desc_fifo.g_entry[*].stored"]
to = ["u_buffer.check_words", "u_buffer.u_desc_fifo.head_entry"]
reason = "descriptor entries are read in clk_phy only after the synchronised write pointer has passed them, and hold until the send pointer releases them"
