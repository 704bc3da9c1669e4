name,figure,value
ulc_pair,bench_cycles,5207
ulc_pair,bench_layer_samples_per_cycle,1
ulc_pair,bench_loop_latency_cycles,20
ulc_pair,cell_area_um2,7520.92
ulc_pair,core_area_um2,19609.1
ulc_pair,die_area_um2,20056.7
ulc_pair,excepted_endpoints,0
ulc_pair,exceptions,2
ulc_pair,hold_slack_ns,0.010042
ulc_pair,period_ns,0.889
ulc_pair,power_mw,48.8247
ulc_pair,setup_slack_ns,0.015387
ulc_pair,synth_cells,54308
ulc_pair,timed_endpoints,15940
ulc_pair,wire_length_um,205497
ulc_pair_rev_c,bench_cycles,5207
ulc_pair_rev_c,bench_layer_samples_per_cycle,1
ulc_pair_rev_c,bench_loop_latency_cycles,21
ulc_pair_rev_c,cell_area_um2,7528.15
ulc_pair_rev_c,core_area_um2,19609.1
ulc_pair_rev_c,die_area_um2,20056.7
ulc_pair_rev_c,eco_cells_added_or_moved,51
ulc_pair_rev_c,excepted_endpoints,0
ulc_pair_rev_c,exceptions,2
ulc_pair_rev_c,hold_slack_ns,0.010038
ulc_pair_rev_c,period_ns,0.889
ulc_pair_rev_c,power_mw,48.7829
ulc_pair_rev_c,setup_slack_ns,0.013478
ulc_pair_rev_c,synth_cells,54224
ulc_pair_rev_c,timed_endpoints,15996
ulc_pair_rev_c,wire_length_um,206339
ulc_top,bench_cycles,5207
ulc_top,bench_layer_samples_per_cycle,1
ulc_top,bench_loop_latency_cycles,20
ulc_top,cell_area_um2,2870.51
ulc_top,core_area_um2,100162
ulc_top,die_area_um2,100850
ulc_top,excepted_endpoints,8
ulc_top,exceptions,4
ulc_top,hold_slack_ns,0.006732
ulc_top,max_delays_ns,0.889
ulc_top,period_ns,0.889
ulc_top,power_mw,216.283
ulc_top,setup_slack_ns,0.012113
ulc_top,synth_cells,14125
ulc_top,timed_endpoints,11480
ulc_top,wire_length_um,187416
ulc_top_rev_b,bench_cycles,5207
ulc_top_rev_b,bench_layer_samples_per_cycle,1
ulc_top_rev_b,bench_loop_latency_cycles,21
ulc_top_rev_b,cell_area_um2,2892.48
ulc_top_rev_b,core_area_um2,100162
ulc_top_rev_b,die_area_um2,100850
ulc_top_rev_b,eco_cells_added_or_moved,241
ulc_top_rev_b,excepted_endpoints,8
ulc_top_rev_b,exceptions,4
ulc_top_rev_b,hold_slack_ns,0.010311
ulc_top_rev_b,max_delays_ns,0.889
ulc_top_rev_b,period_ns,0.889
ulc_top_rev_b,power_mw,216.317
ulc_top_rev_b,setup_slack_ns,0.005183
ulc_top_rev_b,synth_cells,14186
ulc_top_rev_b,timed_endpoints,11536
ulc_top_rev_b,wire_length_um,189649
ulc_top_rev_c,bench_cycles,5207
ulc_top_rev_c,bench_layer_samples_per_cycle,1
ulc_top_rev_c,bench_loop_latency_cycles,21
ulc_top_rev_c,cell_area_um2,2892.48
ulc_top_rev_c,core_area_um2,100162
ulc_top_rev_c,die_area_um2,100850
ulc_top_rev_c,eco_cells_added_or_moved,0
ulc_top_rev_c,excepted_endpoints,8
ulc_top_rev_c,exceptions,4
ulc_top_rev_c,hold_slack_ns,0.010311
ulc_top_rev_c,max_delays_ns,0.889
ulc_top_rev_c,period_ns,0.889
ulc_top_rev_c,power_mw,216.174
ulc_top_rev_c,setup_slack_ns,0.005183
ulc_top_rev_c,synth_cells,14186
ulc_top_rev_c,timed_endpoints,11536
ulc_top_rev_c,wire_length_um,189649
