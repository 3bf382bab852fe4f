name,figure,value
decoder,bench_cycles,28268
decoder,bench_iteration_cycles,285
decoder,bench_lanes,64
decoder,cell_area_um2,15122.3
decoder,core_area_um2,356560
decoder,die_area_um2,359386
decoder,excepted_endpoints,462
decoder,exceptions,14
decoder,hold_slack_ns,0.006725
decoder,iteration_cycles_at_64_lanes,285
decoder,max_delays_ns,12.2222
decoder,period_ns,10
decoder,power_mw,398.759
decoder,setup_slack_ns,0.042879
decoder,synth_cells,65318
decoder,timed_endpoints,149094
decoder,wire_length_um,3.39207e+06
slice,bench_cycles,28268
slice,bench_iteration_cycles,285
slice,bench_lanes,64
slice,cell_area_um2,12384.4
slice,core_area_um2,35712.9
slice,die_area_um2,36586.8
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.008312
slice,period_ns,0.7407
slice,power_mw,288.336
slice,setup_slack_ns,0.02371
slice,synth_cells,55021
slice,timed_endpoints,126162
slice,wire_length_um,752330
