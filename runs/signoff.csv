name,figure,value
slice,bench_cycles,28250
slice,bench_iteration_cycles,285
slice,bench_lanes,64
slice,cell_area_um2,12342.7
slice,core_area_um2,35712.9
slice,die_area_um2,36586.8
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.007995
slice,period_ns,0.7407
slice,power_mw,287.827
slice,setup_slack_ns,0.03727
slice,synth_cells,54948
slice,timed_endpoints,126120
slice,wire_length_um,742674
