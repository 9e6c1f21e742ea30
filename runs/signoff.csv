name,figure,value
cse_slice-base,bench_full_load_end_ns,3329
cse_slice-base,bench_full_load_start_ns,256
cse_slice-base,bench_idle_end_ns,6380
cse_slice-base,bench_idle_start_ns,3380
cse_slice-base,bench_scan_update_accept_pct,75
cse_slice-base,bench_snapshot_cycles,1037
cse_slice-base,bench_update_accept_pct,100
cse_slice-base,cell_area_um2,4049.2
cse_slice-base,core_area_um2,10067.2
cse_slice-base,die_area_um2,13799.8
cse_slice-base,excepted_endpoints,8
cse_slice-base,exceptions,4
cse_slice-base,hold_slack_ns,0.008683
cse_slice-base,period_ns,0.88889
cse_slice-base,power_mw,61.7686
cse_slice-base,setup_slack_ns,0.041379
cse_slice-base,synth_cells,20637
cse_slice-base,timed_endpoints,24270
cse_slice-base,wire_length_um,210278
