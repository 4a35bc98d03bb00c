name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,799024
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,764
tical,exceptions,13
tical,hold_slack_ns,0.063601
tical,max_delays_ns,8.392
tical,period_ns,7.142
tical,power_mw,39.3156
tical,setup_slack_ns,0.498559
tical,synth_cells,42596
tical,timed_endpoints,26207
tical,wire_length_um,2.26707e+06
tical_160,bench_block_cycles,2376
tical_160,bench_workload_end_ns,272521
tical_160,bench_workload_start_ns,44041
tical_160,cell_area_um2,801704
tical_160,core_area_um2,1.94486e+06
tical_160,die_area_um2,2.07149e+06
tical_160,excepted_endpoints,764
tical_160,exceptions,13
tical_160,hold_slack_ns,0.084685
tical_160,max_delays_ns,7.5
tical_160,period_ns,6.25
tical_160,power_mw,45.3336
tical_160,setup_slack_ns,0.479766
tical_160,synth_cells,43493
tical_160,timed_endpoints,26207
tical_160,wire_length_um,2.35898e+06
tical_narrow,bench_block_cycles,2376
tical_narrow,bench_workload_end_ns,305481
tical_narrow,bench_workload_start_ns,44041
tical_narrow,cell_area_um2,795301
tical_narrow,core_area_um2,1.81377e+06
tical_narrow,die_area_um2,1.93495e+06
tical_narrow,excepted_endpoints,764
tical_narrow,exceptions,13
tical_narrow,hold_slack_ns,0.082867
tical_narrow,max_delays_ns,8.392
tical_narrow,period_ns,7.142
tical_narrow,power_mw,39.2777
tical_narrow,setup_slack_ns,0.438953
tical_narrow,synth_cells,42596
tical_narrow,timed_endpoints,26207
tical_narrow,wire_length_um,2.20632e+06
tical_narrow_160,bench_block_cycles,2376
tical_narrow_160,bench_workload_end_ns,272521
tical_narrow_160,bench_workload_start_ns,44041
tical_narrow_160,cell_area_um2,801555
tical_narrow_160,core_area_um2,1.81377e+06
tical_narrow_160,die_area_um2,1.93495e+06
tical_narrow_160,excepted_endpoints,764
tical_narrow_160,exceptions,13
tical_narrow_160,hold_slack_ns,0.077633
tical_narrow_160,max_delays_ns,7.5
tical_narrow_160,period_ns,6.25
tical_narrow_160,power_mw,45.161
tical_narrow_160,setup_slack_ns,0.352181
tical_narrow_160,synth_cells,43493
tical_narrow_160,timed_endpoints,26207
tical_narrow_160,wire_length_um,2.32027e+06
