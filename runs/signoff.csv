name,figure,value
bufflehead_rsz,bench_idle_end_ns,2999
bufflehead_rsz,bench_idle_start_ns,118
bufflehead_rsz,bench_large_request_cycles,53982
bufflehead_rsz,bench_load_end_ns,33539
bufflehead_rsz,bench_load_start_ns,105
bufflehead_rsz,bench_request_cycles,16384
bufflehead_rsz,cell_area_um2,12345.4
bufflehead_rsz,core_area_um2,33285.1
bufflehead_rsz,die_area_um2,34975.4
bufflehead_rsz,excepted_endpoints,224
bufflehead_rsz,exceptions,12
bufflehead_rsz,hold_slack_ns,0.006394
bufflehead_rsz,max_delays_ns,0.678
bufflehead_rsz,period_ns,0.678
bufflehead_rsz,power_mw,63.9385
bufflehead_rsz,setup_slack_ns,0.019613
bufflehead_rsz,synth_cells,65754
bufflehead_rsz,timed_endpoints,68175
bufflehead_rsz,wire_length_um,688761
bufflehead_rsz_1600,bench_idle_end_ns,2759
bufflehead_rsz_1600,bench_idle_start_ns,117
bufflehead_rsz_1600,bench_large_request_cycles,53982
bufflehead_rsz_1600,bench_load_end_ns,30974
bufflehead_rsz_1600,bench_load_start_ns,104
bufflehead_rsz_1600,bench_request_cycles,16384
bufflehead_rsz_1600,cell_area_um2,12400.6
bufflehead_rsz_1600,core_area_um2,33285.1
bufflehead_rsz_1600,die_area_um2,34975.4
bufflehead_rsz_1600,excepted_endpoints,218
bufflehead_rsz_1600,exceptions,12
bufflehead_rsz_1600,hold_slack_ns,0.007947
bufflehead_rsz_1600,max_delays_ns,0.625
bufflehead_rsz_1600,period_ns,0.625
bufflehead_rsz_1600,power_mw,69.3612
bufflehead_rsz_1600,setup_slack_ns,0.017867
bufflehead_rsz_1600,synth_cells,65370
bufflehead_rsz_1600,timed_endpoints,68169
bufflehead_rsz_1600,wire_length_um,687988
bufflehead_rsz_compact,bench_idle_end_ns,2999
bufflehead_rsz_compact,bench_idle_start_ns,118
bufflehead_rsz_compact,bench_large_request_cycles,53982
bufflehead_rsz_compact,bench_load_end_ns,33539
bufflehead_rsz_compact,bench_load_start_ns,105
bufflehead_rsz_compact,bench_request_cycles,16384
bufflehead_rsz_compact,cell_area_um2,12283.4
bufflehead_rsz_compact,core_area_um2,28355.3
bufflehead_rsz_compact,die_area_um2,29917.1
bufflehead_rsz_compact,excepted_endpoints,218
bufflehead_rsz_compact,exceptions,12
bufflehead_rsz_compact,hold_slack_ns,0.008197
bufflehead_rsz_compact,max_delays_ns,0.678
bufflehead_rsz_compact,period_ns,0.678
bufflehead_rsz_compact,power_mw,63.5281
bufflehead_rsz_compact,setup_slack_ns,0.013767
bufflehead_rsz_compact,synth_cells,65754
bufflehead_rsz_compact,timed_endpoints,68155
bufflehead_rsz_compact,wire_length_um,646907
bufflehead_rsz_eco,bench_idle_end_ns,2999
bufflehead_rsz_eco,bench_idle_start_ns,118
bufflehead_rsz_eco,bench_large_request_cycles,53982
bufflehead_rsz_eco,bench_load_end_ns,33539
bufflehead_rsz_eco,bench_load_start_ns,105
bufflehead_rsz_eco,bench_request_cycles,16384
bufflehead_rsz_eco,cell_area_um2,12392.7
bufflehead_rsz_eco,core_area_um2,33285.1
bufflehead_rsz_eco,die_area_um2,34975.4
bufflehead_rsz_eco,excepted_endpoints,224
bufflehead_rsz_eco,exceptions,12
bufflehead_rsz_eco,hold_slack_ns,0.00882
bufflehead_rsz_eco,max_delays_ns,0.678
bufflehead_rsz_eco,period_ns,0.678
bufflehead_rsz_eco,power_mw,63.7176
bufflehead_rsz_eco,setup_slack_ns,0.001955
bufflehead_rsz_eco,synth_cells,65754
bufflehead_rsz_eco,timed_endpoints,68175
bufflehead_rsz_eco,wire_length_um,657759
bufflehead_rsz_wide,bench_idle_end_ns,2999
bufflehead_rsz_wide,bench_idle_start_ns,118
bufflehead_rsz_wide,bench_large_request_cycles,53982
bufflehead_rsz_wide,bench_load_end_ns,33539
bufflehead_rsz_wide,bench_load_start_ns,105
bufflehead_rsz_wide,bench_request_cycles,16384
bufflehead_rsz_wide,bench_wide_pair_cycles,5373
bufflehead_rsz_wide,bench_wide_request_cycles,17306
bufflehead_rsz_wide,cell_area_um2,12964.7
bufflehead_rsz_wide,core_area_um2,43441.4
bufflehead_rsz_wide,die_area_um2,45370
bufflehead_rsz_wide,excepted_endpoints,210
bufflehead_rsz_wide,exceptions,12
bufflehead_rsz_wide,hold_slack_ns,0.008719
bufflehead_rsz_wide,max_delays_ns,0.678
bufflehead_rsz_wide,period_ns,0.678
bufflehead_rsz_wide,power_mw,69.8683
bufflehead_rsz_wide,setup_slack_ns,0.013944
bufflehead_rsz_wide,synth_cells,68203
bufflehead_rsz_wide,timed_endpoints,72991
bufflehead_rsz_wide,wire_length_um,787196
