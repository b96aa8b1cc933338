name,figure,value
dsc_tile,bench_cycles,41369
dsc_tile,bench_prism_interval_cycles,1.009
dsc_tile,bench_workload_window_end_ns,33274
dsc_tile,bench_workload_window_start_ns,3958.9
dsc_tile,cell_area_um2,3851.22
dsc_tile,core_area_um2,6861.7
dsc_tile,die_area_um2,7224.22
dsc_tile,excepted_endpoints,0
dsc_tile,exceptions,1
dsc_tile,hold_slack_ns,0.012046
dsc_tile,period_ns,0.941
dsc_tile,power_mw,5.47672
dsc_tile,setup_slack_ns,0.004948
dsc_tile,synth_cells,19383
dsc_tile,timed_endpoints,24249
dsc_tile,wire_length_um,99009.1
dsc_top,bench_cycles,41369
dsc_top,bench_idle_window_end_ns,1933.5
dsc_top,bench_idle_window_start_ns,29.8
dsc_top,bench_prism_interval_cycles,1.009
dsc_top,bench_survivor_interval_cycles,4.066
dsc_top,bench_workload_window_end_ns,33274
dsc_top,bench_workload_window_start_ns,3958.9
dsc_top,cell_area_um2,7438.26
dsc_top,core_area_um2,91539.8
dsc_top,die_area_um2,94383.2
dsc_top,excepted_endpoints,0
dsc_top,exceptions,2
dsc_top,hold_slack_ns,0.014592
dsc_top,period_ns,0.941
dsc_top,power_mw,88.4911
dsc_top,setup_slack_ns,0.034281
dsc_top,synth_cells,27741
dsc_top,timed_endpoints,39750
dsc_top,wire_length_um,399919
