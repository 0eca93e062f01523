name,figure,value
acc,bench_latency_samples,33
acc,bench_sample_cycles,124
acc,cell_area_um2,870079
acc,core_area_um2,2.31671e+06
acc,die_area_um2,2.37664e+06
acc,excepted_endpoints,171
acc,exceptions,15
acc,hold_slack_ns,0.035947
acc,max_delays_ns,75.036
acc,period_ns,7.518
acc,power_mw,49.7724
acc,setup_slack_ns,0.069258
acc,synth_cells,102665
acc,timed_endpoints,26663
acc,wire_length_um,2.23948e+06
