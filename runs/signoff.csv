name,figure,value
ulc_pair,bench_cycles,5207
ulc_pair,bench_layer_samples_per_cycle,1
ulc_pair,bench_loop_latency_cycles,20
ulc_pair,cell_area_um2,7581.47
ulc_pair,core_area_um2,19609.1
ulc_pair,die_area_um2,20056.7
ulc_pair,excepted_endpoints,0
ulc_pair,exceptions,2
ulc_pair,hold_slack_ns,0.005457
ulc_pair,period_ns,0.889
ulc_pair,power_mw,50.6776
ulc_pair,setup_slack_ns,0.011094
ulc_pair,synth_cells,53673
ulc_pair,timed_endpoints,17082
ulc_pair,wire_length_um,220193
ulc_pair_rev_c,bench_cycles,5207
ulc_pair_rev_c,bench_layer_samples_per_cycle,1
ulc_pair_rev_c,bench_loop_latency_cycles,21
ulc_pair_rev_c,cell_area_um2,7592.55
ulc_pair_rev_c,core_area_um2,19609.1
ulc_pair_rev_c,die_area_um2,20056.7
ulc_pair_rev_c,eco_cells_added_or_moved,102
ulc_pair_rev_c,excepted_endpoints,0
ulc_pair_rev_c,exceptions,2
ulc_pair_rev_c,hold_slack_ns,0.010052
ulc_pair_rev_c,period_ns,0.889
ulc_pair_rev_c,power_mw,50.6227
ulc_pair_rev_c,setup_slack_ns,0.011038
ulc_pair_rev_c,synth_cells,52895
ulc_pair_rev_c,timed_endpoints,17138
ulc_pair_rev_c,wire_length_um,220749
ulc_top,bench_cycles,5207
ulc_top,bench_layer_samples_per_cycle,1
ulc_top,bench_loop_latency_cycles,20
ulc_top,cell_area_um2,2873.25
ulc_top,core_area_um2,100162
ulc_top,die_area_um2,100850
ulc_top,excepted_endpoints,8
ulc_top,exceptions,4
ulc_top,hold_slack_ns,0.005554
ulc_top,max_delays_ns,0.889
ulc_top,period_ns,0.889
ulc_top,power_mw,223.935
ulc_top,setup_slack_ns,0.01594
ulc_top,synth_cells,14034
ulc_top,timed_endpoints,11508
ulc_top,wire_length_um,189523
ulc_top_rev_b,bench_cycles,5207
ulc_top_rev_b,bench_layer_samples_per_cycle,1
ulc_top_rev_b,bench_loop_latency_cycles,21
ulc_top_rev_b,cell_area_um2,2890.05
ulc_top_rev_b,core_area_um2,100162
ulc_top_rev_b,die_area_um2,100850
ulc_top_rev_b,eco_cells_added_or_moved,180
ulc_top_rev_b,excepted_endpoints,8
ulc_top_rev_b,exceptions,4
ulc_top_rev_b,hold_slack_ns,0.010125
ulc_top_rev_b,max_delays_ns,0.889
ulc_top_rev_b,period_ns,0.889
ulc_top_rev_b,power_mw,223.96
ulc_top_rev_b,setup_slack_ns,0.009332
ulc_top_rev_b,synth_cells,14093
ulc_top_rev_b,timed_endpoints,11564
ulc_top_rev_b,wire_length_um,190974
ulc_top_rev_c,bench_cycles,5207
ulc_top_rev_c,bench_layer_samples_per_cycle,1
ulc_top_rev_c,bench_loop_latency_cycles,21
ulc_top_rev_c,cell_area_um2,2890.05
ulc_top_rev_c,core_area_um2,100162
ulc_top_rev_c,die_area_um2,100850
ulc_top_rev_c,eco_cells_added_or_moved,0
ulc_top_rev_c,excepted_endpoints,8
ulc_top_rev_c,exceptions,4
ulc_top_rev_c,hold_slack_ns,0.010125
ulc_top_rev_c,max_delays_ns,0.889
ulc_top_rev_c,period_ns,0.889
ulc_top_rev_c,power_mw,223.76
ulc_top_rev_c,setup_slack_ns,0.009332
ulc_top_rev_c,synth_cells,14093
ulc_top_rev_c,timed_endpoints,11564
ulc_top_rev_c,wire_length_um,190974
