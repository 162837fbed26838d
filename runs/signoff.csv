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
