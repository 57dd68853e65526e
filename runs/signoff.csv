name,figure,value
racc,bench_cycles,9249
racc,bench_drain_hazard_cycles,3093
racc,bench_drain_hazard_pass_cycles,1024
racc,bench_drain_hazard_ref_cycles,3093
racc,bench_galois_cycles,5147
racc,bench_galois_pass_cycles,1024
racc,bench_galois_ref_cycles,5147
racc,bench_pass_cycles,1024
racc,bench_ref_cycles,9249
racc,cell_area_um2,7510.93
racc,core_area_um2,136063
racc,cycles_over_reference,1
racc,die_area_um2,139160
racc,excepted_endpoints,4
racc,exceptions,4
racc,hold_slack_ns,0.004308
racc,max_delays_ns,0.941
racc,period_ns,0.941
racc,power_mw,447.442
racc,setup_slack_ns,0.013911
racc,synth_cells,29868
racc,timed_endpoints,43104
racc,wire_length_um,769842
racc_lane,bench_cycles,9249
racc_lane,bench_drain_hazard_cycles,3093
racc_lane,bench_drain_hazard_pass_cycles,1024
racc_lane,bench_drain_hazard_ref_cycles,3093
racc_lane,bench_galois_cycles,5147
racc_lane,bench_galois_pass_cycles,1024
racc_lane,bench_galois_ref_cycles,5147
racc_lane,bench_pass_cycles,1024
racc_lane,bench_ref_cycles,9249
racc_lane,cell_area_um2,3474.36
racc_lane,core_area_um2,10122.6
racc_lane,die_area_um2,10838.8
racc_lane,excepted_endpoints,0
racc_lane,exceptions,2
racc_lane,hold_slack_ns,0.0126
racc_lane,period_ns,0.941
racc_lane,power_mw,53.1546
racc_lane,setup_slack_ns,0.030309
racc_lane,synth_cells,23614
racc_lane,timed_endpoints,6906
racc_lane,wire_length_um,113068
