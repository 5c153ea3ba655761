name,figure,value
cpr_lane,bench_port_latency_cycles,32
cpr_lane,bench_symbols_per_cycle,8
cpr_lane,bench_update_loop_cycles,35
cpr_lane,cell_area_um2,2290.59
cpr_lane,core_area_um2,4533.56
cpr_lane,die_area_um2,4533.56
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,1
cpr_lane,hold_slack_ns,0.009239
cpr_lane,period_ns,0.941
cpr_lane,power_mw,12.5921
cpr_lane,setup_slack_ns,0.06071
cpr_lane,synth_cells,13818
cpr_lane,timed_endpoints,8429
cpr_lane,wire_length_um,75346.4
cpr_lane_1250,bench_port_latency_cycles,32
cpr_lane_1250,bench_symbols_per_cycle,8
cpr_lane_1250,bench_update_loop_cycles,35
cpr_lane_1250,cell_area_um2,2414.65
cpr_lane_1250,core_area_um2,4533.56
cpr_lane_1250,die_area_um2,4533.56
cpr_lane_1250,excepted_endpoints,0
cpr_lane_1250,exceptions,1
cpr_lane_1250,hold_slack_ns,0.009178
cpr_lane_1250,period_ns,0.8
cpr_lane_1250,power_mw,14.9411
cpr_lane_1250,setup_slack_ns,0.035888
cpr_lane_1250,synth_cells,15132
cpr_lane_1250,timed_endpoints,8429
cpr_lane_1250,wire_length_um,74809.5
cpr_lane_eco,bench_port_latency_cycles,32
cpr_lane_eco,bench_symbols_per_cycle,8
cpr_lane_eco,bench_update_loop_cycles,35
cpr_lane_eco,cell_area_um2,2290.59
cpr_lane_eco,core_area_um2,4533.56
cpr_lane_eco,die_area_um2,4533.56
cpr_lane_eco,eco_changed_cells_pct,0
cpr_lane_eco,excepted_endpoints,0
cpr_lane_eco,exceptions,1
cpr_lane_eco,hold_slack_ns,0.009557
cpr_lane_eco,period_ns,0.941
cpr_lane_eco,power_mw,12.6148
cpr_lane_eco,setup_slack_ns,0.057997
cpr_lane_eco,synth_cells,13818
cpr_lane_eco,timed_endpoints,8429
cpr_lane_eco,wire_length_um,75346.4
cpr_lane_spare,bench_port_latency_cycles,32
cpr_lane_spare,bench_symbols_per_cycle,8
cpr_lane_spare,bench_update_loop_cycles,35
cpr_lane_spare,cell_area_um2,2317.18
cpr_lane_spare,core_area_um2,4533.56
cpr_lane_spare,die_area_um2,4533.56
cpr_lane_spare,excepted_endpoints,0
cpr_lane_spare,exceptions,1
cpr_lane_spare,hold_slack_ns,0.009275
cpr_lane_spare,period_ns,0.941
cpr_lane_spare,power_mw,12.6242
cpr_lane_spare,setup_slack_ns,0.058765
cpr_lane_spare,synth_cells,13818
cpr_lane_spare,timed_endpoints,8477
cpr_lane_spare,wire_length_um,75611.5
cpr_lane_trial,bench_port_latency_cycles,32
cpr_lane_trial,bench_symbols_per_cycle,8
cpr_lane_trial,bench_update_loop_cycles,35
cpr_lane_trial,cell_area_um2,2314.41
cpr_lane_trial,core_area_um2,4533.56
cpr_lane_trial,die_area_um2,4533.56
cpr_lane_trial,eco_changed_cells_pct,2.58919
cpr_lane_trial,excepted_endpoints,0
cpr_lane_trial,exceptions,1
cpr_lane_trial,hold_slack_ns,0.012562
cpr_lane_trial,period_ns,0.941
cpr_lane_trial,power_mw,12.6397
cpr_lane_trial,setup_slack_ns,0.040514
cpr_lane_trial,synth_cells,13818
cpr_lane_trial,timed_endpoints,8429
cpr_lane_trial,wire_length_um,75668.1
spantik_cpr,bench_port_latency_cycles,32
spantik_cpr,bench_symbols_per_cycle,8
spantik_cpr,bench_update_loop_cycles,35
spantik_cpr,cell_area_um2,3736.59
spantik_cpr,core_area_um2,30411.6
spantik_cpr,die_area_um2,30411.6
spantik_cpr,excepted_endpoints,8
spantik_cpr,exceptions,5
spantik_cpr,hold_slack_ns,0.006156
spantik_cpr,max_delays_ns,0.941
spantik_cpr,period_ns,0.941
spantik_cpr,power_mw,80.919
spantik_cpr,setup_slack_ns,0.057582
spantik_cpr,synth_cells,17684
spantik_cpr,timed_endpoints,24981
spantik_cpr,wire_length_um,256384
spantik_cpr_1250,bench_port_latency_cycles,32
spantik_cpr_1250,bench_symbols_per_cycle,8
spantik_cpr_1250,bench_update_loop_cycles,35
spantik_cpr_1250,cell_area_um2,3815.54
spantik_cpr_1250,core_area_um2,30411.6
spantik_cpr_1250,die_area_um2,30411.6
spantik_cpr_1250,excepted_endpoints,8
spantik_cpr_1250,exceptions,5
spantik_cpr_1250,hold_slack_ns,0.007692
spantik_cpr_1250,max_delays_ns,0.8
spantik_cpr_1250,period_ns,0.8
spantik_cpr_1250,power_mw,96.0604
spantik_cpr_1250,setup_slack_ns,0.047635
spantik_cpr_1250,synth_cells,18741
spantik_cpr_1250,timed_endpoints,24981
spantik_cpr_1250,wire_length_um,264843
spantik_cpr_1250_a1,bench_port_latency_cycles,32
spantik_cpr_1250_a1,bench_symbols_per_cycle,8
spantik_cpr_1250_a1,bench_update_loop_cycles,35
spantik_cpr_1250_a1,cell_area_um2,3815.72
spantik_cpr_1250_a1,core_area_um2,30411.6
spantik_cpr_1250_a1,die_area_um2,30411.6
spantik_cpr_1250_a1,excepted_endpoints,20
spantik_cpr_1250_a1,exceptions,6
spantik_cpr_1250_a1,hold_slack_ns,0.007692
spantik_cpr_1250_a1,max_delays_ns,2.4
spantik_cpr_1250_a1,period_ns,0.8
spantik_cpr_1250_a1,power_mw,96.0606
spantik_cpr_1250_a1,setup_slack_ns,0.047635
spantik_cpr_1250_a1,synth_cells,18830
spantik_cpr_1250_a1,timed_endpoints,24981
spantik_cpr_1250_a1,wire_length_um,264849
spantik_cpr_b1,bench_port_latency_cycles,32
spantik_cpr_b1,bench_symbols_per_cycle,8
spantik_cpr_b1,bench_update_loop_cycles,35
spantik_cpr_b1,cell_area_um2,3826.35
spantik_cpr_b1,core_area_um2,30411.6
spantik_cpr_b1,die_area_um2,30411.6
spantik_cpr_b1,excepted_endpoints,20
spantik_cpr_b1,exceptions,6
spantik_cpr_b1,hold_slack_ns,0.00616
spantik_cpr_b1,max_delays_ns,2.823
spantik_cpr_b1,period_ns,0.941
spantik_cpr_b1,power_mw,81.2078
spantik_cpr_b1,setup_slack_ns,0.055062
spantik_cpr_b1,synth_cells,17754
spantik_cpr_b1,timed_endpoints,25145
spantik_cpr_b1,wire_length_um,257911
spantik_cpr_eco,bench_port_latency_cycles,32
spantik_cpr_eco,bench_symbols_per_cycle,8
spantik_cpr_eco,bench_update_loop_cycles,35
spantik_cpr_eco,cell_area_um2,3736.59
spantik_cpr_eco,core_area_um2,30411.6
spantik_cpr_eco,die_area_um2,30411.6
spantik_cpr_eco,eco_changed_cells_pct,0
spantik_cpr_eco,excepted_endpoints,8
spantik_cpr_eco,exceptions,5
spantik_cpr_eco,hold_slack_ns,0.006147
spantik_cpr_eco,max_delays_ns,0.941
spantik_cpr_eco,period_ns,0.941
spantik_cpr_eco,power_mw,81.093
spantik_cpr_eco,setup_slack_ns,0.055058
spantik_cpr_eco,synth_cells,17684
spantik_cpr_eco,timed_endpoints,24981
spantik_cpr_eco,wire_length_um,256384
spantik_cpr_fix,bench_port_latency_cycles,32
spantik_cpr_fix,bench_symbols_per_cycle,8
spantik_cpr_fix,bench_update_loop_cycles,35
spantik_cpr_fix,cell_area_um2,3826.35
spantik_cpr_fix,core_area_um2,30411.6
spantik_cpr_fix,die_area_um2,30411.6
spantik_cpr_fix,excepted_endpoints,8
spantik_cpr_fix,exceptions,5
spantik_cpr_fix,hold_slack_ns,0.006148
spantik_cpr_fix,max_delays_ns,0.941
spantik_cpr_fix,period_ns,0.941
spantik_cpr_fix,power_mw,81.2075
spantik_cpr_fix,setup_slack_ns,0.055062
spantik_cpr_fix,synth_cells,17717
spantik_cpr_fix,timed_endpoints,25145
spantik_cpr_fix,wire_length_um,257848
spantik_cpr_spare,bench_port_latency_cycles,32
spantik_cpr_spare,bench_symbols_per_cycle,8
spantik_cpr_spare,bench_update_loop_cycles,35
spantik_cpr_spare,cell_area_um2,3826.35
spantik_cpr_spare,core_area_um2,30411.6
spantik_cpr_spare,die_area_um2,30411.6
spantik_cpr_spare,excepted_endpoints,8
spantik_cpr_spare,exceptions,5
spantik_cpr_spare,hold_slack_ns,0.00615
spantik_cpr_spare,max_delays_ns,0.941
spantik_cpr_spare,period_ns,0.941
spantik_cpr_spare,power_mw,81.2058
spantik_cpr_spare,setup_slack_ns,0.055062
spantik_cpr_spare,synth_cells,17684
spantik_cpr_spare,timed_endpoints,25143
spantik_cpr_spare,wire_length_um,257497
spantik_cpr_trial,bench_port_latency_cycles,32
spantik_cpr_trial,bench_symbols_per_cycle,8
spantik_cpr_trial,bench_update_loop_cycles,35
spantik_cpr_trial,cell_area_um2,3779.63
spantik_cpr_trial,core_area_um2,30411.6
spantik_cpr_trial,die_area_um2,30411.6
spantik_cpr_trial,eco_changed_cells_pct,2.59241
spantik_cpr_trial,excepted_endpoints,8
spantik_cpr_trial,exceptions,5
spantik_cpr_trial,hold_slack_ns,0.009972
spantik_cpr_trial,max_delays_ns,0.941
spantik_cpr_trial,period_ns,0.941
spantik_cpr_trial,power_mw,81.1384
spantik_cpr_trial,setup_slack_ns,0.05506
spantik_cpr_trial,synth_cells,17684
spantik_cpr_trial,timed_endpoints,24981
spantik_cpr_trial,wire_length_um,257061
