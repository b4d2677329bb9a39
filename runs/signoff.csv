name,figure,value
bsc,bench_butterfly_engines,2
bsc,bench_measurement_cycles,26934
bsc,cell_area_um2,8373.92
bsc,core_area_um2,44584.6
bsc,die_area_um2,46543
bsc,excepted_endpoints,4
bsc,exceptions,5
bsc,hold_slack_ns,0.006113
bsc,max_delays_ns,1.16257
bsc,measurement_cycle_engines,53868
bsc,period_ns,1.16257
bsc,power_mw,107.796
bsc,setup_slack_ns,0.084521
bsc,synth_cells,47567
bsc,timed_endpoints,46078
bsc,wire_length_um,623767
