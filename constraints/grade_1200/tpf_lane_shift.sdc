set lane_mode shift
source [file join [file dirname [info script]] tpf_lane_flow.sdc]
