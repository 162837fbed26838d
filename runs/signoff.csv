name,figure,value
kenema,bench_bist_end_ns,907780
kenema,bench_bist_start_ns,794360
kenema,bench_frame_cycles,3417
kenema,bench_virus_end_ns,850590
kenema,bench_virus_start_ns,684916
kenema,cell_area_um2,901973
kenema,core_area_um2,3.11561e+06
kenema,die_area_um2,6.38068e+06
kenema,excepted_endpoints,11416
kenema,exceptions,20
kenema,hold_slack_ns,0.057053
kenema,max_delays_ns,38.695
kenema,period_ns,8.695
kenema,power_mw,96.4711
kenema,setup_slack_ns,-0.655634
kenema,synth_cells,55279
kenema,timed_endpoints,34592
kenema,wire_length_um,3.60523e+06
kenema_eco,bench_bist_end_ns,907780
kenema_eco,bench_bist_start_ns,794360
kenema_eco,bench_frame_cycles,3417
kenema_eco,bench_virus_end_ns,850590
kenema_eco,bench_virus_start_ns,684916
kenema_eco,cell_area_um2,918495
kenema_eco,core_area_um2,3.11561e+06
kenema_eco,die_area_um2,6.38068e+06
kenema_eco,excepted_endpoints,11416
kenema_eco,exceptions,20
kenema_eco,hold_slack_ns,0.054702
kenema_eco,max_delays_ns,38.695
kenema_eco,period_ns,8.695
kenema_eco,power_mw,96.1382
kenema_eco,setup_slack_ns,-0.9196
kenema_eco,synth_cells,55279
kenema_eco,timed_endpoints,34632
kenema_eco,wire_length_um,3.62398e+06
