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
bsc_983,bench_butterfly_engines,2
bsc_983,bench_measurement_cycles,26962
bsc_983,cell_area_um2,9092.48
bsc_983,core_area_um2,44584.6
bsc_983,die_area_um2,46543
bsc_983,excepted_endpoints,4
bsc_983,exceptions,5
bsc_983,hold_slack_ns,0.003582
bsc_983,max_delays_ns,1.01725
bsc_983,measurement_cycle_engines,53924
bsc_983,period_ns,1.01725
bsc_983,power_mw,125.515
bsc_983,setup_slack_ns,0.043824
bsc_983,synth_cells,51289
bsc_983,timed_endpoints,50646
bsc_983,wire_length_um,667893
bsc_eco1,bench_butterfly_engines,2
bsc_eco1,bench_measurement_cycles,26934
bsc_eco1,cell_area_um2,8411.65
bsc_eco1,core_area_um2,44584.6
bsc_eco1,die_area_um2,46543
bsc_eco1,excepted_endpoints,4
bsc_eco1,exceptions,5
bsc_eco1,hold_slack_ns,0.005141
bsc_eco1,max_delays_ns,1.16257
bsc_eco1,measurement_cycle_engines,53868
bsc_eco1,period_ns,1.16257
bsc_eco1,power_mw,107.817
bsc_eco1,setup_slack_ns,0.074156
bsc_eco1,synth_cells,47673
bsc_eco1,timed_endpoints,46150
bsc_eco1,wire_length_um,644773
bsc_eco2,bench_butterfly_engines,2
bsc_eco2,bench_measurement_cycles,26934
bsc_eco2,cell_area_um2,8192.18
bsc_eco2,core_area_um2,44584.6
bsc_eco2,die_area_um2,46543
bsc_eco2,excepted_endpoints,4
bsc_eco2,exceptions,5
bsc_eco2,hold_slack_ns,0.005763
bsc_eco2,max_delays_ns,1.16257
bsc_eco2,measurement_cycle_engines,53868
bsc_eco2,period_ns,1.16257
bsc_eco2,power_mw,56.4204
bsc_eco2,setup_slack_ns,0.085497
bsc_eco2,synth_cells,41086
bsc_eco2,timed_endpoints,46366
bsc_eco2,wire_length_um,613422
bsc_lp,bench_butterfly_engines,2
bsc_lp,bench_measurement_cycles,26934
bsc_lp,cell_area_um2,8088.18
bsc_lp,core_area_um2,44584.6
bsc_lp,die_area_um2,46543
bsc_lp,excepted_endpoints,4
bsc_lp,exceptions,5
bsc_lp,hold_slack_ns,0.006456
bsc_lp,max_delays_ns,1.16257
bsc_lp,measurement_cycle_engines,53868
bsc_lp,period_ns,1.16257
bsc_lp,power_mw,56.4638
bsc_lp,setup_slack_ns,0.064016
bsc_lp,synth_cells,41154
bsc_lp,timed_endpoints,46362
bsc_lp,wire_length_um,611228
bsc_r16,bench_butterfly_engines,2
bsc_r16,bench_held_measurement_cycles,26899
bsc_r16,bench_measurement_cycles,26986
bsc_r16,cell_area_um2,8389.64
bsc_r16,core_area_um2,44584.6
bsc_r16,die_area_um2,46543
bsc_r16,excepted_endpoints,4
bsc_r16,exceptions,5
bsc_r16,hold_slack_ns,0.006452
bsc_r16,max_delays_ns,1.16257
bsc_r16,measurement_cycle_engines,53972
bsc_r16,period_ns,1.16257
bsc_r16,power_mw,56.7191
bsc_r16,setup_slack_ns,0.09009
bsc_r16,synth_cells,42078
bsc_r16,timed_endpoints,47746
bsc_r16,wire_length_um,623888
