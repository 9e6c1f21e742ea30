name,figure,value
cse_slice-base,bench_full_load_end_ns,3170
cse_slice-base,bench_full_load_start_ns,245
cse_slice-base,bench_idle_end_ns,6221
cse_slice-base,bench_idle_start_ns,3221
cse_slice-base,bench_scan_update_accept_pct,75
cse_slice-base,bench_snapshot_cycles,1031
cse_slice-base,bench_update_accept_pct,100
cse_slice-base,cell_area_um2,4864.19
cse_slice-base,core_area_um2,10067.2
cse_slice-base,die_area_um2,13799.8
cse_slice-base,excepted_endpoints,8
cse_slice-base,exceptions,4
cse_slice-base,hold_slack_ns,0.010092
cse_slice-base,period_ns,0.88889
cse_slice-base,power_mw,62.0474
cse_slice-base,setup_slack_ns,0.023977
cse_slice-base,synth_cells,23180
cse_slice-base,timed_endpoints,31288
cse_slice-base,wire_length_um,239055
cse_slice-varlen,bench_full_load_end_ns,3168
cse_slice-varlen,bench_full_load_start_ns,245
cse_slice-varlen,bench_idle_end_ns,6219
cse_slice-varlen,bench_idle_start_ns,3219
cse_slice-varlen,bench_scan_update_accept_pct,75
cse_slice-varlen,bench_snapshot_cycles,1031
cse_slice-varlen,bench_update_accept_pct,100
cse_slice-varlen,cell_area_um2,5051.01
cse_slice-varlen,core_area_um2,10067.2
cse_slice-varlen,die_area_um2,13799.8
cse_slice-varlen,excepted_endpoints,8
cse_slice-varlen,exceptions,4
cse_slice-varlen,hold_slack_ns,0.010298
cse_slice-varlen,period_ns,0.88889
cse_slice-varlen,power_mw,62.2519
cse_slice-varlen,setup_slack_ns,0.024821
cse_slice-varlen,synth_cells,24954
cse_slice-varlen,timed_endpoints,32136
cse_slice-varlen,wire_length_um,252173
cse_slice_1200-base,bench_full_load_end_ns,3098
cse_slice_1200-base,bench_full_load_start_ns,230
cse_slice_1200-base,bench_idle_end_ns,6149
cse_slice_1200-base,bench_idle_start_ns,3149
cse_slice_1200-base,bench_scan_update_accept_pct,75
cse_slice_1200-base,bench_snapshot_cycles,1031
cse_slice_1200-base,bench_update_accept_pct,100
cse_slice_1200-base,cell_area_um2,4837.03
cse_slice_1200-base,core_area_um2,10067.2
cse_slice_1200-base,die_area_um2,13799.8
cse_slice_1200-base,excepted_endpoints,8
cse_slice_1200-base,exceptions,4
cse_slice_1200-base,hold_slack_ns,0.011065
cse_slice_1200-base,period_ns,0.83333
cse_slice_1200-base,power_mw,63.8382
cse_slice_1200-base,setup_slack_ns,0.042304
cse_slice_1200-base,synth_cells,23145
cse_slice_1200-base,timed_endpoints,31288
cse_slice_1200-base,wire_length_um,254420
cse_slice_1200-varlen,bench_full_load_end_ns,3096
cse_slice_1200-varlen,bench_full_load_start_ns,230
cse_slice_1200-varlen,bench_idle_end_ns,6147
cse_slice_1200-varlen,bench_idle_start_ns,3147
cse_slice_1200-varlen,bench_scan_update_accept_pct,75
cse_slice_1200-varlen,bench_snapshot_cycles,1031
cse_slice_1200-varlen,bench_update_accept_pct,100
cse_slice_1200-varlen,cell_area_um2,5084.09
cse_slice_1200-varlen,core_area_um2,10067.2
cse_slice_1200-varlen,die_area_um2,13799.8
cse_slice_1200-varlen,excepted_endpoints,8
cse_slice_1200-varlen,exceptions,4
cse_slice_1200-varlen,hold_slack_ns,0.007241
cse_slice_1200-varlen,period_ns,0.83333
cse_slice_1200-varlen,power_mw,63.9936
cse_slice_1200-varlen,setup_slack_ns,0.039026
cse_slice_1200-varlen,synth_cells,24947
cse_slice_1200-varlen,timed_endpoints,32136
cse_slice_1200-varlen,wire_length_um,262840
cse_top-base,bench_full_load_end_ns,3329
cse_top-base,bench_full_load_start_ns,256
cse_top-base,bench_idle_end_ns,6380
cse_top-base,bench_idle_start_ns,3380
cse_top-base,bench_scan_update_accept_pct,75
cse_top-base,bench_snapshot_cycles,1037
cse_top-base,bench_update_accept_pct,100
cse_top-base,cell_area_um2,5029.55
cse_top-base,core_area_um2,144167
cse_top-base,die_area_um2,144170
cse_top-base,excepted_endpoints,660
cse_top-base,exceptions,24
cse_top-base,hold_slack_ns,0.006116
cse_top-base,max_delays_ns,1.888
cse_top-base,period_ns,0.88889
cse_top-base,power_mw,499.813
cse_top-base,setup_slack_ns,0.020191
cse_top-base,synth_cells,16802
cse_top-base,timed_endpoints,32582
cse_top-base,wire_length_um,288408
cse_top-base-eco1,bench_full_load_end_ns,3329
cse_top-base-eco1,bench_full_load_start_ns,256
cse_top-base-eco1,bench_idle_end_ns,6380
cse_top-base-eco1,bench_idle_start_ns,3380
cse_top-base-eco1,bench_scan_update_accept_pct,75
cse_top-base-eco1,bench_snapshot_cycles,1037
cse_top-base-eco1,bench_update_accept_pct,100
cse_top-base-eco1,cell_area_um2,5268.93
cse_top-base-eco1,core_area_um2,144167
cse_top-base-eco1,die_area_um2,144170
cse_top-base-eco1,excepted_endpoints,660
cse_top-base-eco1,exceptions,24
cse_top-base-eco1,hold_slack_ns,0.00807
cse_top-base-eco1,max_delays_ns,1.888
cse_top-base-eco1,period_ns,0.88889
cse_top-base-eco1,power_mw,500.099
cse_top-base-eco1,setup_slack_ns,0.048043
cse_top-base-eco1,synth_cells,16802
cse_top-base-eco1,timed_endpoints,32582
cse_top-base-eco1,wire_length_um,295865
cse_top-varlen,bench_full_load_end_ns,3238
cse_top-varlen,bench_full_load_start_ns,256
cse_top-varlen,bench_idle_end_ns,6289
cse_top-varlen,bench_idle_start_ns,3289
cse_top-varlen,bench_scan_update_accept_pct,75
cse_top-varlen,bench_snapshot_cycles,1037
cse_top-varlen,bench_update_accept_pct,100
cse_top-varlen,cell_area_um2,4790.84
cse_top-varlen,core_area_um2,144167
cse_top-varlen,die_area_um2,144170
cse_top-varlen,excepted_endpoints,660
cse_top-varlen,exceptions,24
cse_top-varlen,hold_slack_ns,0.005517
cse_top-varlen,max_delays_ns,1.888
cse_top-varlen,period_ns,0.88889
cse_top-varlen,power_mw,500.936
cse_top-varlen,setup_slack_ns,0.021929
cse_top-varlen,synth_cells,16802
cse_top-varlen,timed_endpoints,32582
cse_top-varlen,wire_length_um,283586
cse_top-varlen-eco1,bench_full_load_end_ns,3238
cse_top-varlen-eco1,bench_full_load_start_ns,256
cse_top-varlen-eco1,bench_idle_end_ns,6289
cse_top-varlen-eco1,bench_idle_start_ns,3289
cse_top-varlen-eco1,bench_scan_update_accept_pct,75
cse_top-varlen-eco1,bench_snapshot_cycles,1037
cse_top-varlen-eco1,bench_update_accept_pct,100
cse_top-varlen-eco1,cell_area_um2,5044.07
cse_top-varlen-eco1,core_area_um2,144167
cse_top-varlen-eco1,die_area_um2,144170
cse_top-varlen-eco1,excepted_endpoints,660
cse_top-varlen-eco1,exceptions,24
cse_top-varlen-eco1,hold_slack_ns,0.007905
cse_top-varlen-eco1,max_delays_ns,1.888
cse_top-varlen-eco1,period_ns,0.88889
cse_top-varlen-eco1,power_mw,500.766
cse_top-varlen-eco1,setup_slack_ns,0.019188
cse_top-varlen-eco1,synth_cells,16802
cse_top-varlen-eco1,timed_endpoints,32582
cse_top-varlen-eco1,wire_length_um,287908
cse_top4-base,bench_full_load_end_ns,3250
cse_top4-base,bench_full_load_start_ns,256
cse_top4-base,bench_idle_end_ns,6301
cse_top4-base,bench_idle_start_ns,3301
cse_top4-base,bench_scan_update_accept_pct,75
cse_top4-base,bench_snapshot_cycles,1037
cse_top4-base,bench_update_accept_pct,100
cse_top4-base,cell_area_um2,3318.26
cse_top4-base,core_area_um2,73249.9
cse_top4-base,die_area_um2,73253.4
cse_top4-base,excepted_endpoints,628
cse_top4-base,exceptions,24
cse_top4-base,hold_slack_ns,0.007717
cse_top4-base,max_delays_ns,1.888
cse_top4-base,period_ns,0.88889
cse_top4-base,power_mw,249.817
cse_top4-base,setup_slack_ns,0.05359
cse_top4-base,synth_cells,11549
cse_top4-base,timed_endpoints,22450
cse_top4-base,wire_length_um,142110
cse_top4-varlen,bench_full_load_end_ns,3223
cse_top4-varlen,bench_full_load_start_ns,256
cse_top4-varlen,bench_idle_end_ns,6274
cse_top4-varlen,bench_idle_start_ns,3274
cse_top4-varlen,bench_scan_update_accept_pct,75
cse_top4-varlen,bench_snapshot_cycles,1037
cse_top4-varlen,bench_update_accept_pct,100
cse_top4-varlen,cell_area_um2,3413.97
cse_top4-varlen,core_area_um2,73249.9
cse_top4-varlen,die_area_um2,73253.4
cse_top4-varlen,excepted_endpoints,628
cse_top4-varlen,exceptions,24
cse_top4-varlen,hold_slack_ns,0.008752
cse_top4-varlen,max_delays_ns,1.888
cse_top4-varlen,period_ns,0.88889
cse_top4-varlen,power_mw,250.422
cse_top4-varlen,setup_slack_ns,0.034371
cse_top4-varlen,synth_cells,11549
cse_top4-varlen,timed_endpoints,22450
cse_top4-varlen,wire_length_um,144141
cse_top_1200-base,bench_full_load_end_ns,3254
cse_top_1200-base,bench_full_load_start_ns,241
cse_top_1200-base,bench_idle_end_ns,6305
cse_top_1200-base,bench_idle_start_ns,3305
cse_top_1200-base,bench_scan_update_accept_pct,75
cse_top_1200-base,bench_snapshot_cycles,1037
cse_top_1200-base,bench_update_accept_pct,100
cse_top_1200-base,cell_area_um2,5047.48
cse_top_1200-base,core_area_um2,144167
cse_top_1200-base,die_area_um2,144170
cse_top_1200-base,excepted_endpoints,660
cse_top_1200-base,exceptions,24
cse_top_1200-base,hold_slack_ns,0.005653
cse_top_1200-base,max_delays_ns,1.833
cse_top_1200-base,period_ns,0.83333
cse_top_1200-base,power_mw,514.31
cse_top_1200-base,setup_slack_ns,0.01921
cse_top_1200-base,synth_cells,16858
cse_top_1200-base,timed_endpoints,32582
cse_top_1200-base,wire_length_um,287403
cse_top_1200-varlen,bench_full_load_end_ns,3170
cse_top_1200-varlen,bench_full_load_start_ns,241
cse_top_1200-varlen,bench_idle_end_ns,6221
cse_top_1200-varlen,bench_idle_start_ns,3221
cse_top_1200-varlen,bench_scan_update_accept_pct,75
cse_top_1200-varlen,bench_snapshot_cycles,1037
cse_top_1200-varlen,bench_update_accept_pct,100
cse_top_1200-varlen,cell_area_um2,5141.01
cse_top_1200-varlen,core_area_um2,144167
cse_top_1200-varlen,die_area_um2,144170
cse_top_1200-varlen,excepted_endpoints,660
cse_top_1200-varlen,exceptions,24
cse_top_1200-varlen,hold_slack_ns,0.006507
cse_top_1200-varlen,max_delays_ns,1.833
cse_top_1200-varlen,period_ns,0.83333
cse_top_1200-varlen,power_mw,514.946
cse_top_1200-varlen,setup_slack_ns,0.00743
cse_top_1200-varlen,synth_cells,16858
cse_top_1200-varlen,timed_endpoints,32582
cse_top_1200-varlen,wire_length_um,291036
