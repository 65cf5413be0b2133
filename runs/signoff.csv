name,figure,value
tical,bench_fit_multipliers,4
tical,bench_latency_cycles,11
tical,bench_sweep_cycles,24584
tical,cell_area_um2,886349
tical,core_area_um2,2.51258e+06
tical,die_area_um2,2.58328e+06
tical,excepted_endpoints,12412
tical,exceptions,52
tical,hold_slack_ns,0.039777
tical,latency_spread_cycles,0
tical,max_delays_ns,8
tical,multicycles,3
tical,period_ns,8
tical,power_mw,57.672
tical,setup_slack_ns,-6.5993
tical,sweep_cycles_at_six_multipliers,16389.3
tical,synth_cells,50230
tical,timed_endpoints,52482
tical,wire_length_um,2.71865e+06
