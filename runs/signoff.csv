name,figure,value
hmc,bench_cycles,36168
hmc,bench_phase_latency_cycles,17
hmc,bench_pixels_per_cycle,3
hmc,bench_verdict_latency_cycles,4552
hmc,cell_area_um2,1.93811e+06
hmc,core_area_um2,6.51987e+06
hmc,die_area_um2,6.8121e+06
hmc,excepted_endpoints,104429
hmc,exceptions,8
hmc,hold_slack_ns,0.006322
hmc,max_delays_ns,64
hmc,period_ns,8.333
hmc,power_mw,85.9459
hmc,setup_slack_ns,0.018982
hmc,synth_cells,203844
hmc,timed_endpoints,82040
hmc,wire_length_um,7.23653e+06
