name,figure,value
lsu,bench_dual_drain_end_ns,15339
lsu,bench_dual_drain_start_ns,9275
lsu,bench_dual_load_pct,100
lsu,bench_hit_latency_cycles,5
lsu,bench_load_store_pct,97.3
lsu,cell_area_um2,12413.8
lsu,core_area_um2,32915.8
lsu,core_aspect,1.60015
lsu,die_area_um2,34134.6
lsu,excepted_endpoints,250
lsu,exceptions,14
lsu,hold_slack_ns,0.004159
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,76.4506
lsu,setup_slack_ns,0.014926
lsu,synth_cells,77148
lsu,timed_endpoints,89717
lsu,wire_length_um,974171
