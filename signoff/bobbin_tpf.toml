include = "signoff/bobbin_tpf.limits.toml"
design = "designs/bobbin_tpf.json"

[files]
synth = "build/bobbin_tpf/synth_depth1/bobbin_tpf.v"
def = "build/bobbin_tpf/final/bobbin_tpf.def"
gds = "build/bobbin_tpf/final/bobbin_tpf.gds"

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
