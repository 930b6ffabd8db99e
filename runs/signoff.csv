name,figure,value
lsu,bench_dual_load_pct,100
lsu,bench_hit_latency_cycles,5
lsu,bench_load_store_pct,96.9
lsu,cell_area_um2,11871.9
lsu,core_area_um2,32915.8
lsu,die_area_um2,34134.6
lsu,excepted_endpoints,250
lsu,exceptions,12
lsu,hold_slack_ns,-0.074189
lsu,max_delays_ns,11.111
lsu,period_ns,1.111
lsu,power_mw,70.3419
lsu,setup_slack_ns,-0.502864
lsu,synth_cells,75939
lsu,timed_endpoints,89377
lsu,wire_length_um,922494
