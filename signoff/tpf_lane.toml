include = "signoff/tpf_lane.limits.toml"
design = "designs/tpf_lane.json"

[files]
synth = "build/tpf_lane/synth/tpf_lane.v"
def = "build/tpf_lane/final/tpf_lane.def"
gds = "build/tpf_lane/final/tpf_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
