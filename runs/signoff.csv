name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,802669
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,762
tical,exceptions,11
tical,hold_slack_ns,0.034189
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,40.0968
tical,setup_slack_ns,0.854879
tical,synth_cells,42537
tical,timed_endpoints,26207
tical,wire_length_um,2.29166e+06
tical_160,bench_block_cycles,2376
tical_160,bench_workload_end_ns,272521
tical_160,bench_workload_start_ns,44041
tical_160,cell_area_um2,802364
tical_160,core_area_um2,1.94486e+06
tical_160,die_area_um2,2.07149e+06
tical_160,excepted_endpoints,762
tical_160,exceptions,11
tical_160,hold_slack_ns,0.078277
tical_160,max_delays_ns,6.25
tical_160,period_ns,6.25
tical_160,power_mw,45.8351
tical_160,setup_slack_ns,0.45882
tical_160,synth_cells,43318
tical_160,timed_endpoints,26207
tical_160,wire_length_um,2.39943e+06
tical_narrow,bench_block_cycles,2376
tical_narrow,bench_workload_end_ns,305481
tical_narrow,bench_workload_start_ns,44041
tical_narrow,cell_area_um2,794616
tical_narrow,core_area_um2,1.81377e+06
tical_narrow,die_area_um2,1.93495e+06
tical_narrow,excepted_endpoints,762
tical_narrow,exceptions,11
tical_narrow,hold_slack_ns,0.071464
tical_narrow,max_delays_ns,7.142
tical_narrow,period_ns,7.142
tical_narrow,power_mw,39.3124
tical_narrow,setup_slack_ns,0.891969
tical_narrow,synth_cells,42537
tical_narrow,timed_endpoints,26207
tical_narrow,wire_length_um,2.22254e+06
tical_narrow_160,bench_block_cycles,2376
tical_narrow_160,bench_workload_end_ns,272521
tical_narrow_160,bench_workload_start_ns,44041
tical_narrow_160,cell_area_um2,807568
tical_narrow_160,core_area_um2,1.81377e+06
tical_narrow_160,die_area_um2,1.93495e+06
tical_narrow_160,excepted_endpoints,762
tical_narrow_160,exceptions,11
tical_narrow_160,hold_slack_ns,0.077194
tical_narrow_160,max_delays_ns,6.25
tical_narrow_160,period_ns,6.25
tical_narrow_160,power_mw,45.8599
tical_narrow_160,setup_slack_ns,0.540319
tical_narrow_160,synth_cells,43318
tical_narrow_160,timed_endpoints,26207
tical_narrow_160,wire_length_um,2.32637e+06
