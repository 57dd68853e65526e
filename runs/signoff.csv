name,figure,value
racc_lane,bench_cycles,9249
racc_lane,bench_drain_hazard_cycles,3093
racc_lane,bench_drain_hazard_pass_cycles,1024
racc_lane,bench_drain_hazard_ref_cycles,3093
racc_lane,bench_galois_cycles,5147
racc_lane,bench_galois_pass_cycles,1024
racc_lane,bench_galois_ref_cycles,5147
racc_lane,bench_pass_cycles,1024
racc_lane,bench_ref_cycles,9249
racc_lane,cell_area_um2,3448.33
racc_lane,core_area_um2,10122.6
racc_lane,die_area_um2,10838.8
racc_lane,excepted_endpoints,0
racc_lane,exceptions,2
racc_lane,hold_slack_ns,0.014179
racc_lane,period_ns,0.941
racc_lane,power_mw,53.2036
racc_lane,setup_slack_ns,0.026374
racc_lane,synth_cells,23614
racc_lane,timed_endpoints,6906
racc_lane,wire_length_um,113176
