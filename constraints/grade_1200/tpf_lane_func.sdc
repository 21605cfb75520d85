set lane_mode func
source [file join [file dirname [info script]] tpf_lane_flow.sdc]
