name,figure,value
lsd_engine,bench_cycles_per_vector,4
lsd_engine,bench_latency_max_cycles,320
lsd_engine,bench_latency_min_cycles,320
lsd_engine,cell_area_um2,7856.36
lsd_engine,core_area_um2,22780.8
lsd_engine,die_area_um2,24139.7
lsd_engine,excepted_endpoints,0
lsd_engine,exceptions,2
lsd_engine,hold_slack_ns,0.003064
lsd_engine,period_ns,1.25
lsd_engine,power_mw,32.8445
lsd_engine,setup_slack_ns,0.014604
lsd_engine,synth_cells,44838
lsd_engine,timed_endpoints,40792
lsd_engine,wire_length_um,392022
lsd_top,bench_cycles_per_vector,4
lsd_top,bench_latency_max_cycles,320
lsd_top,bench_latency_min_cycles,320
lsd_top,cell_area_um2,3265.63
lsd_top,core_area_um2,239311
lsd_top,die_area_um2,240380
lsd_top,excepted_endpoints,0
lsd_top,exceptions,2
lsd_top,hold_slack_ns,0.002574
lsd_top,latency_spread_cycles,0
lsd_top,period_ns,1.25
lsd_top,power_mw,278.912
lsd_top,setup_slack_ns,0.031181
lsd_top,synth_cells,8460
lsd_top,timed_endpoints,18792
lsd_top,wire_length_um,765134
