name,figure,value
hmc,bench_cycles,36168
hmc,bench_phase_latency_cycles,17
hmc,bench_pixels_per_cycle,3
hmc,bench_verdict_latency_cycles,4552
hmc,cell_area_um2,1.9345e+06
hmc,core_area_um2,6.51987e+06
hmc,die_area_um2,6.8121e+06
hmc,excepted_endpoints,25598
hmc,exceptions,6
hmc,hold_slack_ns,0.022638
hmc,max_delays_ns,24
hmc,period_ns,8.333
hmc,power_mw,85.8737
hmc,setup_slack_ns,0.014419
hmc,synth_cells,203776
hmc,timed_endpoints,80870
hmc,wire_length_um,7.27503e+06
