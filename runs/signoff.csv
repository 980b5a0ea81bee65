name,figure,value
lcal,bench_cycles,6499
lcal,bench_latency_cycles,5
lcal,bench_symbols_per_cycle,72
lcal,cell_area_um2,17403.4
lcal,core_area_um2,40512.2
lcal,die_area_um2,41390.1
lcal,excepted_endpoints,310
lcal,exceptions,15
lcal,hold_slack_ns,0.009632
lcal,max_delays_ns,10.6775
lcal,period_ns,0.6775
lcal,power_mw,252.415
lcal,setup_slack_ns,0.003775
lcal,synth_cells,101343
lcal,timed_endpoints,93960
lcal,wire_length_um,912255
