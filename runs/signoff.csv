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
ulc_top,bench_cycles,5207
ulc_top,bench_layer_samples_per_cycle,1
ulc_top,bench_loop_latency_cycles,20
ulc_top,cell_area_um2,2871.08
ulc_top,core_area_um2,100162
ulc_top,die_area_um2,100850
ulc_top,excepted_endpoints,8
ulc_top,exceptions,4
ulc_top,hold_slack_ns,0.002797
ulc_top,max_delays_ns,0.889
ulc_top,period_ns,0.889
ulc_top,power_mw,223.915
ulc_top,setup_slack_ns,-0.021435
ulc_top,synth_cells,14034
ulc_top,timed_endpoints,11508
ulc_top,wire_length_um,189354
