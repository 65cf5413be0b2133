name,figure,value
tical,bench_fit_multipliers,4
tical,bench_latency_cycles,11
tical,bench_sweep_cycles,24590
tical,cell_area_um2,930359
tical,core_area_um2,2.51258e+06
tical,die_area_um2,2.58328e+06
tical,excepted_endpoints,16192
tical,exceptions,67
tical,hold_slack_ns,0.045942
tical,latency_spread_cycles,0
tical,max_delays_ns,8
tical,multicycles,3
tical,period_ns,8
tical,power_mw,52.6272
tical,setup_slack_ns,1.08306
tical,sweep_cycles_at_six_multipliers,16393.3
tical,synth_cells,91233
tical,timed_endpoints,61122
tical,wire_length_um,2.90815e+06
tical_g560,bench_fit_multipliers,4
tical_g560,bench_latency_cycles,11
tical_g560,bench_sweep_cycles,24590
tical_g560,cell_area_um2,930359
tical_g560,core_area_um2,2.51258e+06
tical_g560,die_area_um2,2.58328e+06
tical_g560,excepted_endpoints,16192
tical_g560,exceptions,67
tical_g560,hold_slack_ns,0.045942
tical_g560,latency_spread_cycles,0
tical_g560,max_delays_ns,7.1429
tical_g560,multicycles,3
tical_g560,period_ns,7.1429
tical_g560,power_mw,58.9379
tical_g560,setup_slack_ns,0.22596
tical_g560,sweep_cycles_at_six_multipliers,16393.3
tical_g560,synth_cells,91233
tical_g560,timed_endpoints,61122
tical_g560,wire_length_um,2.90815e+06
