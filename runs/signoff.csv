name,figure,value
decoder,bench_cycles,28268
decoder,bench_iteration_cycles,285
decoder,bench_lanes,64
decoder,cell_area_um2,15008.5
decoder,core_area_um2,356461
decoder,die_area_um2,359286
decoder,excepted_endpoints,462
decoder,exceptions,14
decoder,hold_slack_ns,0.007637
decoder,iteration_cycles_at_64_lanes,285
decoder,max_delays_ns,12.2222
decoder,period_ns,10
decoder,power_mw,395.636
decoder,setup_slack_ns,0.024049
decoder,synth_cells,65318
decoder,timed_endpoints,149094
decoder,wire_length_um,3.3623e+06
slice,bench_cycles,28268
slice,bench_iteration_cycles,285
slice,bench_lanes,64
slice,cell_area_um2,12338.1
slice,core_area_um2,35698.3
slice,die_area_um2,36572.1
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.009494
slice,period_ns,0.7407
slice,power_mw,287.813
slice,setup_slack_ns,0.039502
slice,synth_cells,54621
slice,timed_endpoints,126120
slice,wire_length_um,724835
