name,figure,value
acc,bench_latency_samples,33
acc,bench_sample_cycles,124
acc,cell_area_um2,864772
acc,core_area_um2,2.31671e+06
acc,die_area_um2,2.37664e+06
acc,excepted_endpoints,171
acc,exceptions,15
acc,hold_slack_ns,0.044971
acc,max_delays_ns,75.036
acc,period_ns,7.518
acc,power_mw,50.0946
acc,setup_slack_ns,0.079275
acc,synth_cells,101035
acc,timed_endpoints,26633
acc,wire_length_um,2.21855e+06
