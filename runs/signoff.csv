name,figure,value
l1c_pair,bench_hit_latency_cycles,4
l1c_pair,bench_hits_per_cycle,1
l1c_pair,bench_mismatch_latency_cycles,5
l1c_pair,bench_mode_change_cycles,1093
l1c_pair,cell_area_um2,11295.6
l1c_pair,core_area_um2,58117.6
l1c_pair,die_area_um2,59163.9
l1c_pair,excepted_endpoints,228
l1c_pair,exceptions,18
l1c_pair,hold_slack_ns,0.005914
l1c_pair,max_delays_ns,6.25
l1c_pair,period_ns,1.25
l1c_pair,power_mw,125.015
l1c_pair,setup_slack_ns,0.013285
l1c_pair,synth_cells,69668
l1c_pair,timed_endpoints,57078
l1c_pair,wire_length_um,889592
l1c_pair_wberr,bench_hit_latency_cycles,4
l1c_pair_wberr,bench_hits_per_cycle,1
l1c_pair_wberr,bench_mismatch_latency_cycles,5
l1c_pair_wberr,bench_mode_change_cycles,1090
l1c_pair_wberr,cell_area_um2,10590.1
l1c_pair_wberr,core_area_um2,58117.6
l1c_pair_wberr,die_area_um2,59163.9
l1c_pair_wberr,excepted_endpoints,228
l1c_pair_wberr,exceptions,18
l1c_pair_wberr,hold_slack_ns,0.004336
l1c_pair_wberr,max_delays_ns,6.25
l1c_pair_wberr,period_ns,1.25
l1c_pair_wberr,power_mw,125.526
l1c_pair_wberr,setup_slack_ns,0.005548
l1c_pair_wberr,synth_cells,63942
l1c_pair_wberr,timed_endpoints,55898
l1c_pair_wberr,wire_length_um,828646
