name,figure,value
lcal,bench_cycles,6499
lcal,bench_latency_cycles,5
lcal,bench_symbols_per_cycle,72
lcal,cell_area_um2,17259.5
lcal,core_area_um2,40318
lcal,die_area_um2,41193.7
lcal,excepted_endpoints,310
lcal,exceptions,15
lcal,hold_slack_ns,0.010215
lcal,max_delays_ns,10.6775
lcal,period_ns,0.6775
lcal,power_mw,254.198
lcal,setup_slack_ns,0.018514
lcal,synth_cells,100407
lcal,timed_endpoints,93960
lcal,wire_length_um,925579
lcal_eco1,bench_cycles,6499
lcal_eco1,bench_latency_cycles,5
lcal_eco1,bench_symbols_per_cycle,72
lcal_eco1,cell_area_um2,17028.5
lcal_eco1,core_area_um2,40318
lcal_eco1,die_area_um2,41193.7
lcal_eco1,excepted_endpoints,310
lcal_eco1,exceptions,15
lcal_eco1,hold_slack_ns,0.007904
lcal_eco1,max_delays_ns,10.6775
lcal_eco1,period_ns,0.6775
lcal_eco1,power_mw,252.699
lcal_eco1,setup_slack_ns,0.017016
lcal_eco1,synth_cells,100407
lcal_eco1,timed_endpoints,93960
lcal_eco1,wire_length_um,904392
lcal_eco2,bench_cycles,6499
lcal_eco2,bench_latency_cycles,5
lcal_eco2,bench_symbols_per_cycle,72
lcal_eco2,cell_area_um2,17259.5
lcal_eco2,core_area_um2,40318
lcal_eco2,die_area_um2,41193.7
lcal_eco2,excepted_endpoints,310
lcal_eco2,exceptions,15
lcal_eco2,hold_slack_ns,0.010215
lcal_eco2,max_delays_ns,10.6775
lcal_eco2,period_ns,0.6775
lcal_eco2,power_mw,254.199
lcal_eco2,setup_slack_ns,0.020134
lcal_eco2,synth_cells,101053
lcal_eco2,timed_endpoints,93962
lcal_eco2,wire_length_um,925753
