name,figure,value
icb,bench_accepted_per_cycle,1
icb,bench_idle_end_ns,9056.4
icb,bench_idle_start_ns,6648.7
icb,bench_load_end_ns,5143.8
icb,bench_load_start_ns,326.9
icb,bench_sync_latency_cycles,11
icb,cell_area_um2,7014.25
icb,core_area_um2,20659.3
icb,die_area_um2,21947
icb,excepted_endpoints,344
icb,exceptions,16
icb,hold_slack_ns,0.000702
icb,max_delays_ns,11.176
icb,period_ns,1.176
icb,power_mw,39.6692
icb,setup_slack_ns,0.021595
icb,synth_cells,44394
icb,timed_endpoints,33811
icb,wire_length_um,357572
