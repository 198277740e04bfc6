name,figure,value
bufflehead_rsz,bench_idle_end_ns,2999
bufflehead_rsz,bench_idle_start_ns,118
bufflehead_rsz,bench_large_request_cycles,53982
bufflehead_rsz,bench_load_end_ns,33539
bufflehead_rsz,bench_load_start_ns,105
bufflehead_rsz,bench_request_cycles,16384
bufflehead_rsz,cell_area_um2,12392.7
bufflehead_rsz,core_area_um2,33285.1
bufflehead_rsz,die_area_um2,34975.4
bufflehead_rsz,excepted_endpoints,224
bufflehead_rsz,exceptions,12
bufflehead_rsz,hold_slack_ns,0.00882
bufflehead_rsz,max_delays_ns,0.678
bufflehead_rsz,period_ns,0.678
bufflehead_rsz,power_mw,63.7168
bufflehead_rsz,setup_slack_ns,0.022385
bufflehead_rsz,synth_cells,66048
bufflehead_rsz,timed_endpoints,68175
bufflehead_rsz,wire_length_um,657656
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
