name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,800239
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,762
tical,exceptions,11
tical,hold_slack_ns,0.063782
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,40.081
tical,setup_slack_ns,0.942145
tical,synth_cells,42537
tical,timed_endpoints,26207
tical,wire_length_um,2.33123e+06
tical_160,bench_block_cycles,2376
tical_160,bench_workload_end_ns,272521
tical_160,bench_workload_start_ns,44041
tical_160,cell_area_um2,798227
tical_160,core_area_um2,1.94486e+06
tical_160,die_area_um2,2.07149e+06
tical_160,excepted_endpoints,762
tical_160,exceptions,11
tical_160,hold_slack_ns,0.0789
tical_160,max_delays_ns,6.25
tical_160,period_ns,6.25
tical_160,power_mw,44.8565
tical_160,setup_slack_ns,0.458341
tical_160,synth_cells,43318
tical_160,timed_endpoints,26207
tical_160,wire_length_um,2.38868e+06
tical_narrow,bench_block_cycles,2376
tical_narrow,bench_workload_end_ns,305481
tical_narrow,bench_workload_start_ns,44041
tical_narrow,cell_area_um2,795972
tical_narrow,core_area_um2,1.81377e+06
tical_narrow,die_area_um2,1.93495e+06
tical_narrow,excepted_endpoints,762
tical_narrow,exceptions,11
tical_narrow,hold_slack_ns,0.073129
tical_narrow,max_delays_ns,7.142
tical_narrow,period_ns,7.142
tical_narrow,power_mw,39.3383
tical_narrow,setup_slack_ns,0.540583
tical_narrow,synth_cells,42537
tical_narrow,timed_endpoints,26207
tical_narrow,wire_length_um,2.24439e+06
tical_narrow_160,bench_block_cycles,2376
tical_narrow_160,bench_workload_end_ns,272521
tical_narrow_160,bench_workload_start_ns,44041
tical_narrow_160,cell_area_um2,805124
tical_narrow_160,core_area_um2,1.81377e+06
tical_narrow_160,die_area_um2,1.93495e+06
tical_narrow_160,excepted_endpoints,762
tical_narrow_160,exceptions,11
tical_narrow_160,hold_slack_ns,0.078224
tical_narrow_160,max_delays_ns,6.25
tical_narrow_160,period_ns,6.25
tical_narrow_160,power_mw,44.8121
tical_narrow_160,setup_slack_ns,0.603208
tical_narrow_160,synth_cells,43318
tical_narrow_160,timed_endpoints,26207
tical_narrow_160,wire_length_um,2.31285e+06
