name,figure,value
acc,bench_latency_samples,33
acc,bench_sample_cycles,124
acc,cell_area_um2,834414
acc,core_area_um2,2.09671e+06
acc,die_area_um2,2.15374e+06
acc,excepted_endpoints,171
acc,exceptions,15
acc,hold_slack_ns,-0.045157
acc,max_delays_ns,75.036
acc,period_ns,7.518
acc,power_mw,50.924
acc,setup_slack_ns,-0.643747
acc,synth_cells,95105
acc,timed_endpoints,23723
acc,wire_length_um,2.23841e+06
