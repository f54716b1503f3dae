name,figure,value
pre_part,bench_busy_end_ns,8971.5
pre_part,bench_busy_start_ns,5506.46
pre_part,bench_idle_end_ns,10509.5
pre_part,bench_idle_start_ns,9081.45
pre_part,bench_scan_cycles,277
pre_part,bench_scan_drain_cycles,0
pre_part,bench_scan_wait_cycles,227
pre_part,bench_stalled_scans,3
pre_part,cell_area_um2,7008.12
pre_part,core_area_um2,15557.7
pre_part,die_area_um2,16655.9
pre_part,excepted_endpoints,0
pre_part,exceptions,2
pre_part,hold_slack_ns,0.005901
pre_part,period_ns,0.714
pre_part,power_mw,24.6962
pre_part,setup_slack_ns,0.010973
pre_part,synth_cells,35613
pre_part,timed_endpoints,41052
pre_part,wire_length_um,288163
