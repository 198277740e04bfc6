name,figure,value
bufflehead_rsz,bench_idle_end_ns,2999
bufflehead_rsz,bench_idle_start_ns,118
bufflehead_rsz,bench_large_request_cycles,53982
bufflehead_rsz,bench_load_end_ns,33539
bufflehead_rsz,bench_load_start_ns,105
bufflehead_rsz,bench_request_cycles,16384
bufflehead_rsz,cell_area_um2,12348.5
bufflehead_rsz,core_area_um2,33285.1
bufflehead_rsz,die_area_um2,34975.4
bufflehead_rsz,excepted_endpoints,224
bufflehead_rsz,exceptions,12
bufflehead_rsz,hold_slack_ns,0.009487
bufflehead_rsz,max_delays_ns,0.678
bufflehead_rsz,period_ns,0.678
bufflehead_rsz,power_mw,63.2584
bufflehead_rsz,setup_slack_ns,0.02007
bufflehead_rsz,synth_cells,66048
bufflehead_rsz,timed_endpoints,68063
bufflehead_rsz,wire_length_um,658099
