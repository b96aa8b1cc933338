name,figure,value
dsc_tile,bench_cycles,40041
dsc_tile,bench_prism_interval_cycles,1.015
dsc_tile,bench_workload_window_end_ns,32311.3
dsc_tile,bench_workload_window_start_ns,3844
dsc_tile,cell_area_um2,3707.43
dsc_tile,core_area_um2,6456.43
dsc_tile,die_area_um2,6808.22
dsc_tile,excepted_endpoints,0
dsc_tile,exceptions,2
dsc_tile,hold_slack_ns,0.010702
dsc_tile,period_ns,0.941
dsc_tile,power_mw,5.57996
dsc_tile,setup_slack_ns,0.006168
dsc_tile,synth_cells,19410
dsc_tile,timed_endpoints,19114
dsc_tile,wire_length_um,95123.5
dsc_top,bench_cycles,40041
dsc_top,bench_idle_window_end_ns,1933.5
dsc_top,bench_idle_window_start_ns,29.8
dsc_top,bench_prism_interval_cycles,1.015
dsc_top,bench_survivor_interval_cycles,4.041
dsc_top,bench_workload_window_end_ns,32311.3
dsc_top,bench_workload_window_start_ns,3844
dsc_top,cell_area_um2,7260.65
dsc_top,core_area_um2,87312.2
dsc_top,die_area_um2,90093.1
dsc_top,excepted_endpoints,0
dsc_top,exceptions,2
dsc_top,hold_slack_ns,0.012246
dsc_top,period_ns,0.941
dsc_top,power_mw,89.2898
dsc_top,setup_slack_ns,0.058727
dsc_top,synth_cells,29099
dsc_top,timed_endpoints,41054
dsc_top,wire_length_um,448172
