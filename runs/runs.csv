run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
tpf_lane_route_1,2026-12-25,tpf_lane,detail route,0.0,0.0,,,2,,pre-1cf6d96,M4 spacing at the seam of each register file column; flow slack after the tree +0.177 setup and +0.015 hold; timing after routing not kept
tpf_lane_signoff_1,2026-12-25,tpf_lane,signoff,0.0,0.0,0.013,,0,1131.0,pre-1cf6d96,clocks failed: clock pin slew 85.9 ps at TT (limit 60) on 24 flops of a leaf shared by two register file clock pins; setup slack +0.185
tpf_lane_signoff_2,2026-12-25,tpf_lane,signoff,0.0,0.0,0.014,5,0,1107.5,pre-1cf6d96,SIGNOFF PASS with --record; setup slack +0.159 at SS; overflow is the first global route's final figure
tpf_lane_signoff_3,2026-12-25,tpf_lane,signoff,0.0,0.0,0.014,5,0,1107.5,1cf6d96,SIGNOFF PASS after a rebuild from placement gave the same DEF; record check 16 of 16
