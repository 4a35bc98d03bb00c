name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,796948
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,762
tical,exceptions,11
tical,hold_slack_ns,0.070357
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,39.9867
tical,setup_slack_ns,0.582572
tical,synth_cells,42537
tical,timed_endpoints,26207
tical,wire_length_um,2.33171e+06
tical_160,bench_block_cycles,2376
tical_160,bench_workload_end_ns,272521
tical_160,bench_workload_start_ns,44041
tical_160,cell_area_um2,798227
tical_160,core_area_um2,1.94486e+06
tical_160,die_area_um2,2.07149e+06
tical_160,excepted_endpoints,762
tical_160,exceptions,11
tical_160,hold_slack_ns,0.081396
tical_160,max_delays_ns,6.25
tical_160,period_ns,6.25
tical_160,power_mw,44.8445
tical_160,setup_slack_ns,0.464459
tical_160,synth_cells,43318
tical_160,timed_endpoints,26207
tical_160,wire_length_um,2.38694e+06
tical_narrow,bench_block_cycles,2376
tical_narrow,bench_workload_end_ns,305481
tical_narrow,bench_workload_start_ns,44041
tical_narrow,cell_area_um2,797129
tical_narrow,core_area_um2,1.81377e+06
tical_narrow,die_area_um2,1.93495e+06
tical_narrow,excepted_endpoints,762
tical_narrow,exceptions,11
tical_narrow,hold_slack_ns,0.085125
tical_narrow,max_delays_ns,7.142
tical_narrow,period_ns,7.142
tical_narrow,power_mw,39.3104
tical_narrow,setup_slack_ns,0.465543
tical_narrow,synth_cells,42537
tical_narrow,timed_endpoints,26207
tical_narrow,wire_length_um,2.23465e+06
tical_narrow_160,bench_block_cycles,2376
tical_narrow_160,bench_workload_end_ns,272521
tical_narrow_160,bench_workload_start_ns,44041
tical_narrow_160,cell_area_um2,805124
tical_narrow_160,core_area_um2,1.81377e+06
tical_narrow_160,die_area_um2,1.93495e+06
tical_narrow_160,excepted_endpoints,762
tical_narrow_160,exceptions,11
tical_narrow_160,hold_slack_ns,0.078115
tical_narrow_160,max_delays_ns,6.25
tical_narrow_160,period_ns,6.25
tical_narrow_160,power_mw,44.8022
tical_narrow_160,setup_slack_ns,0.613873
tical_narrow_160,synth_cells,43318
tical_narrow_160,timed_endpoints,26207
tical_narrow_160,wire_length_um,2.30995e+06
