name,figure,value
tpf_lane,bench_buffer_words,256
tpf_lane,cell_area_um2,1107.53
tpf_lane,core_area_um2,3625.24
tpf_lane,die_area_um2,3890.02
tpf_lane,excepted_endpoints,256
tpf_lane,exceptions,12
tpf_lane,hold_slack_ns,0.013969
tpf_lane,max_delays_ns,1
tpf_lane,period_ns,1
tpf_lane,power_mw,46.6004
tpf_lane,setup_slack_ns,0.158986
tpf_lane,synth_cells,5002
tpf_lane,timed_endpoints,7288
tpf_lane,wire_length_um,40696.5
