name,figure,value
kenema,bench_bist_end_ns,907780
kenema,bench_bist_start_ns,794360
kenema,bench_frame_cycles,3417
kenema,bench_virus_end_ns,850590
kenema,bench_virus_start_ns,684916
kenema,cell_area_um2,894082
kenema,core_area_um2,3.11477e+06
kenema,die_area_um2,6.38068e+06
kenema,excepted_endpoints,11866
kenema,exceptions,24
kenema,hold_slack_ns,0.054931
kenema,max_delays_ns,38.695
kenema,multicycles,3
kenema,period_ns,8.695
kenema,power_mw,71.2601
kenema,setup_slack_ns,0.50573
kenema,synth_cells,54889
kenema,timed_endpoints,34922
kenema,wire_length_um,3.45325e+06
kenema_eco,bench_bist_end_ns,907780
kenema_eco,bench_bist_start_ns,794360
kenema_eco,bench_frame_cycles,3417
kenema_eco,bench_virus_end_ns,850590
kenema_eco,bench_virus_start_ns,684916
kenema_eco,cell_area_um2,891964
kenema_eco,core_area_um2,3.11477e+06
kenema_eco,die_area_um2,6.38068e+06
kenema_eco,excepted_endpoints,11870
kenema_eco,exceptions,24
kenema_eco,hold_slack_ns,0.072927
kenema_eco,max_delays_ns,38.695
kenema_eco,multicycles,3
kenema_eco,period_ns,8.695
kenema_eco,power_mw,71.478
kenema_eco,setup_slack_ns,0.509057
kenema_eco,synth_cells,54889
kenema_eco,timed_endpoints,34924
kenema_eco,wire_length_um,3.4777e+06
