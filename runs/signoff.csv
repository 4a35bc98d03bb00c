name,figure,value
tical,bench_block_cycles,2376
tical,bench_workload_end_ns,305161
tical,bench_workload_start_ns,43721
tical,cell_area_um2,779192
tical,core_area_um2,1.93133e+06
tical,die_area_um2,2.05753e+06
tical,excepted_endpoints,554
tical,exceptions,11
tical,hold_slack_ns,0.069384
tical,max_delays_ns,7.142
tical,period_ns,7.142
tical,power_mw,38.0532
tical,setup_slack_ns,0.614529
tical,synth_cells,42257
tical,timed_endpoints,26064
tical,wire_length_um,2.28815e+06
