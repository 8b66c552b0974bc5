name,figure,value
tikopia_suu,bench_cycles,117155
tikopia_suu,bench_idle_end_ns,1.02075e+06
tikopia_suu,bench_idle_start_ns,1.00075e+06
tikopia_suu,bench_load_end_ns,997632
tikopia_suu,bench_load_start_ns,643
tikopia_suu,bench_mpixel_per_s,12.966
tikopia_suu,cell_area_um2,1.11503e+06
tikopia_suu,core_area_um2,4.09779e+06
tikopia_suu,die_area_um2,4.18786e+06
tikopia_suu,excepted_endpoints,360
tikopia_suu,exceptions,11
tikopia_suu,hold_slack_ns,0.049102
tikopia_suu,max_delays_ns,48.51
tikopia_suu,period_ns,8.51
tikopia_suu,power_mw,25.0332
tikopia_suu,setup_slack_ns,0.376601
tikopia_suu,synth_cells,32426
tikopia_suu,timed_endpoints,42304
tikopia_suu,wire_length_um,3.53549e+06
tikopia_suu_eco,bench_cycles,117155
tikopia_suu_eco,bench_idle_end_ns,1.02075e+06
tikopia_suu_eco,bench_idle_start_ns,1.00075e+06
tikopia_suu_eco,bench_load_end_ns,997632
tikopia_suu_eco,bench_load_start_ns,643
tikopia_suu_eco,bench_mpixel_per_s,12.966
tikopia_suu_eco,cell_area_um2,1.11503e+06
tikopia_suu_eco,core_area_um2,4.09779e+06
tikopia_suu_eco,die_area_um2,4.18786e+06
tikopia_suu_eco,excepted_endpoints,364
tikopia_suu_eco,exceptions,11
tikopia_suu_eco,hold_slack_ns,0.048078
tikopia_suu_eco,max_delays_ns,48.51
tikopia_suu_eco,period_ns,8.51
tikopia_suu_eco,power_mw,25.0342
tikopia_suu_eco,setup_slack_ns,0.374583
tikopia_suu_eco,synth_cells,32583
tikopia_suu_eco,timed_endpoints,42318
tikopia_suu_eco,wire_length_um,3.53631e+06
