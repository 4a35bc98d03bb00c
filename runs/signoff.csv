name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,802484
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,762
tical,exceptions,11
tical,hold_slack_ns,0.043049
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,37.6407
tical,setup_slack_ns,0.898946
tical,synth_cells,42422
tical,timed_endpoints,26195
tical,wire_length_um,2.32952e+06
tical_160,bench_block_cycles,2376
tical_160,bench_workload_end_ns,272521
tical_160,bench_workload_start_ns,44041
tical_160,cell_area_um2,799080
tical_160,core_area_um2,1.94486e+06
tical_160,die_area_um2,2.07149e+06
tical_160,excepted_endpoints,762
tical_160,exceptions,11
tical_160,hold_slack_ns,0.059555
tical_160,max_delays_ns,6.25
tical_160,period_ns,6.25
tical_160,power_mw,42.0173
tical_160,setup_slack_ns,0.425303
tical_160,synth_cells,43284
tical_160,timed_endpoints,26195
tical_160,wire_length_um,2.33319e+06
tical_narrow,bench_block_cycles,2376
tical_narrow,bench_workload_end_ns,305481
tical_narrow,bench_workload_start_ns,44041
tical_narrow,cell_area_um2,798844
tical_narrow,core_area_um2,1.81377e+06
tical_narrow,die_area_um2,1.93495e+06
tical_narrow,excepted_endpoints,762
tical_narrow,exceptions,11
tical_narrow,hold_slack_ns,0.061873
tical_narrow,max_delays_ns,7.142
tical_narrow,period_ns,7.142
tical_narrow,power_mw,37.344
tical_narrow,setup_slack_ns,0.720919
tical_narrow,synth_cells,42422
tical_narrow,timed_endpoints,26195
tical_narrow,wire_length_um,2.26224e+06
tical_narrow_160,bench_block_cycles,2376
tical_narrow_160,bench_workload_end_ns,272521
tical_narrow_160,bench_workload_start_ns,44041
tical_narrow_160,cell_area_um2,804382
tical_narrow_160,core_area_um2,1.81377e+06
tical_narrow_160,die_area_um2,1.93495e+06
tical_narrow_160,excepted_endpoints,762
tical_narrow_160,exceptions,11
tical_narrow_160,hold_slack_ns,0.056225
tical_narrow_160,max_delays_ns,6.25
tical_narrow_160,period_ns,6.25
tical_narrow_160,power_mw,42.0392
tical_narrow_160,setup_slack_ns,0.327226
tical_narrow_160,synth_cells,43284
tical_narrow_160,timed_endpoints,26195
tical_narrow_160,wire_length_um,2.26601e+06
