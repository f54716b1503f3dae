name,figure,value
pre_part,bench_busy_end_ns,11107.8
pre_part,bench_busy_start_ns,7334.3
pre_part,bench_deferred_scans,3
pre_part,bench_idle_end_ns,12645.7
pre_part,bench_idle_start_ns,11217.7
pre_part,bench_scan_cycles,273
pre_part,bench_scan_drain_cycles,0
pre_part,bench_scan_wait_cycles,227
pre_part,cell_area_um2,9953.72
pre_part,core_area_um2,20638.2
pre_part,die_area_um2,21899.8
pre_part,excepted_endpoints,0
pre_part,exceptions,2
pre_part,hold_slack_ns,0.006144
pre_part,period_ns,0.714
pre_part,power_mw,32.3122
pre_part,setup_slack_ns,0.012226
pre_part,synth_cells,51398
pre_part,timed_endpoints,56870
pre_part,wire_length_um,401704
pre_top,bench_busy_end_ns,11107.8
pre_top,bench_busy_start_ns,7334.3
pre_top,bench_deferred_scans,3
pre_top,bench_idle_end_ns,12645.7
pre_top,bench_idle_start_ns,11217.7
pre_top,bench_scan_cycles,273
pre_top,bench_scan_drain_cycles,0
pre_top,bench_scan_wait_cycles,227
pre_top,cell_area_um2,11255.6
pre_top,core_area_um2,25770.9
pre_top,die_area_um2,219506
pre_top,excepted_endpoints,48
pre_top,exceptions,7
pre_top,hold_slack_ns,0.007318
pre_top,max_delays_ns,0.714
pre_top,period_ns,0.714
pre_top,power_mw,268.066
pre_top,setup_slack_ns,0.023443
pre_top,synth_cells,38824
pre_top,timed_endpoints,61726
pre_top,wire_length_um,757454
