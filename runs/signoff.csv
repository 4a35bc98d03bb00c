name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305481
tical,bench_workload_start_ns,44041
tical,cell_area_um2,784908
tical,core_area_um2,1.94486e+06
tical,die_area_um2,2.07149e+06
tical,excepted_endpoints,758
tical,exceptions,11
tical,hold_slack_ns,0.043052
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,37.6232
tical,setup_slack_ns,0.898957
tical,synth_cells,42791
tical,timed_endpoints,26195
tical,wire_length_um,2.30443e+06
