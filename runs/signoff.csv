name,figure,value
bobbin_tpf,bench_burst_beats_accepted,1024
bobbin_tpf,bench_burst_peak_lane_words,143
bobbin_tpf,bench_bursty_beats_per_1000_cycles,875
bobbin_tpf,bench_hold_peak_lane_words,257
bobbin_tpf,bench_input_beats_per_1000_cycles,910
bobbin_tpf,bench_tlast_beats_per_1000_cycles,909
bobbin_tpf,bench_window_end_ns,11066
bobbin_tpf,bench_window_start_ns,3066
bobbin_tpf,cell_area_um2,4327.87
bobbin_tpf,core_area_um2,97930
bobbin_tpf,die_area_um2,99561.1
bobbin_tpf,excepted_endpoints,410
bobbin_tpf,exceptions,15
bobbin_tpf,hold_slack_ns,0.00925
bobbin_tpf,max_delays_ns,1
bobbin_tpf,period_ns,1
bobbin_tpf,power_mw,392.792
bobbin_tpf,setup_slack_ns,0.120417
bobbin_tpf,synth_cells,17536
bobbin_tpf,timed_endpoints,20855
bobbin_tpf,wire_length_um,325783
bobbin_tpf_1200,bench_burst_beats_accepted,1024
bobbin_tpf_1200,bench_burst_peak_lane_words,142
bobbin_tpf_1200,bench_bursty_beats_per_1000_cycles,875
bobbin_tpf_1200,bench_hold_peak_lane_words,257
bobbin_tpf_1200,bench_input_beats_per_1000_cycles,909
bobbin_tpf_1200,bench_tlast_beats_per_1000_cycles,909
bobbin_tpf_1200,bench_window_end_ns,9233
bobbin_tpf_1200,bench_window_start_ns,2569
bobbin_tpf_1200,cell_area_um2,4257.71
bobbin_tpf_1200,core_area_um2,97930
bobbin_tpf_1200,die_area_um2,99561.1
bobbin_tpf_1200,excepted_endpoints,410
bobbin_tpf_1200,exceptions,15
bobbin_tpf_1200,hold_slack_ns,0.013556
bobbin_tpf_1200,max_delays_ns,0.8333
bobbin_tpf_1200,period_ns,0.8333
bobbin_tpf_1200,power_mw,438.57
bobbin_tpf_1200,setup_slack_ns,0.06143
bobbin_tpf_1200,synth_cells,17842
bobbin_tpf_1200,timed_endpoints,20859
bobbin_tpf_1200,wire_length_um,323772
bobbin_tpf_1200_eco2,bench_burst_beats_accepted,1024
bobbin_tpf_1200_eco2,bench_burst_peak_lane_words,142
bobbin_tpf_1200_eco2,bench_bursty_beats_per_1000_cycles,875
bobbin_tpf_1200_eco2,bench_hold_peak_lane_words,257
bobbin_tpf_1200_eco2,bench_input_beats_per_1000_cycles,909
bobbin_tpf_1200_eco2,bench_tlast_beats_per_1000_cycles,909
bobbin_tpf_1200_eco2,bench_window_end_ns,9233
bobbin_tpf_1200_eco2,bench_window_start_ns,2569
bobbin_tpf_1200_eco2,cell_area_um2,4394.65
bobbin_tpf_1200_eco2,core_area_um2,97930
bobbin_tpf_1200_eco2,die_area_um2,99561.1
bobbin_tpf_1200_eco2,excepted_endpoints,414
bobbin_tpf_1200_eco2,exceptions,17
bobbin_tpf_1200_eco2,hold_slack_ns,0.012976
bobbin_tpf_1200_eco2,max_delays_ns,0.8333
bobbin_tpf_1200_eco2,period_ns,0.8333
bobbin_tpf_1200_eco2,power_mw,438.205
bobbin_tpf_1200_eco2,setup_slack_ns,0.036935
bobbin_tpf_1200_eco2,synth_cells,17676
bobbin_tpf_1200_eco2,timed_endpoints,21021
bobbin_tpf_1200_eco2,wire_length_um,329119
bobbin_tpf_1200_spares,bench_burst_beats_accepted,1024
bobbin_tpf_1200_spares,bench_burst_peak_lane_words,142
bobbin_tpf_1200_spares,bench_bursty_beats_per_1000_cycles,875
bobbin_tpf_1200_spares,bench_hold_peak_lane_words,257
bobbin_tpf_1200_spares,bench_input_beats_per_1000_cycles,909
bobbin_tpf_1200_spares,bench_tlast_beats_per_1000_cycles,909
bobbin_tpf_1200_spares,bench_window_end_ns,9233
bobbin_tpf_1200_spares,bench_window_start_ns,2569
bobbin_tpf_1200_spares,cell_area_um2,4394.65
bobbin_tpf_1200_spares,core_area_um2,97930
bobbin_tpf_1200_spares,die_area_um2,99561.1
bobbin_tpf_1200_spares,excepted_endpoints,410
bobbin_tpf_1200_spares,exceptions,15
bobbin_tpf_1200_spares,hold_slack_ns,0.012976
bobbin_tpf_1200_spares,max_delays_ns,0.8333
bobbin_tpf_1200_spares,period_ns,0.8333
bobbin_tpf_1200_spares,power_mw,438.601
bobbin_tpf_1200_spares,setup_slack_ns,0.036935
bobbin_tpf_1200_spares,synth_cells,17979
bobbin_tpf_1200_spares,timed_endpoints,21015
bobbin_tpf_1200_spares,wire_length_um,328728
bobbin_tpf_eco1,bench_burst_beats_accepted,1024
bobbin_tpf_eco1,bench_burst_peak_lane_words,143
bobbin_tpf_eco1,bench_bursty_beats_per_1000_cycles,875
bobbin_tpf_eco1,bench_hold_peak_lane_words,257
bobbin_tpf_eco1,bench_input_beats_per_1000_cycles,910
bobbin_tpf_eco1,bench_tlast_beats_per_1000_cycles,909
bobbin_tpf_eco1,bench_window_end_ns,11066
bobbin_tpf_eco1,bench_window_start_ns,3066
bobbin_tpf_eco1,cell_area_um2,4328.63
bobbin_tpf_eco1,core_area_um2,97930
bobbin_tpf_eco1,die_area_um2,99561.1
bobbin_tpf_eco1,excepted_endpoints,410
bobbin_tpf_eco1,exceptions,15
bobbin_tpf_eco1,hold_slack_ns,0.00925
bobbin_tpf_eco1,max_delays_ns,1
bobbin_tpf_eco1,period_ns,1
bobbin_tpf_eco1,power_mw,392.794
bobbin_tpf_eco1,setup_slack_ns,0.120417
bobbin_tpf_eco1,synth_cells,17480
bobbin_tpf_eco1,timed_endpoints,20859
bobbin_tpf_eco1,wire_length_um,325811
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
tpf_lane_1200,bench_buffer_words,256
tpf_lane_1200,cell_area_um2,1117.6
tpf_lane_1200,core_area_um2,3625.24
tpf_lane_1200,die_area_um2,3890.02
tpf_lane_1200,excepted_endpoints,256
tpf_lane_1200,exceptions,12
tpf_lane_1200,hold_slack_ns,0.013845
tpf_lane_1200,max_delays_ns,0.8333
tpf_lane_1200,period_ns,0.8333
tpf_lane_1200,power_mw,51.8739
tpf_lane_1200,setup_slack_ns,0.01556
tpf_lane_1200,synth_cells,4977
tpf_lane_1200,timed_endpoints,7288
tpf_lane_1200,wire_length_um,41332.9
tpf_lane_1200_spares,bench_buffer_words,256
tpf_lane_1200_spares,cell_area_um2,1108.43
tpf_lane_1200_spares,core_area_um2,3625.24
tpf_lane_1200_spares,die_area_um2,3890.02
tpf_lane_1200_spares,excepted_endpoints,256
tpf_lane_1200_spares,exceptions,12
tpf_lane_1200_spares,hold_slack_ns,0.014089
tpf_lane_1200_spares,max_delays_ns,0.8333
tpf_lane_1200_spares,period_ns,0.8333
tpf_lane_1200_spares,power_mw,51.7932
tpf_lane_1200_spares,setup_slack_ns,0.028968
tpf_lane_1200_spares,synth_cells,4977
tpf_lane_1200_spares,timed_endpoints,7304
tpf_lane_1200_spares,wire_length_um,41178.3
