name,figure,value
tikopia_suu,bench_cycles,117155
tikopia_suu,bench_idle_end_ns,1.02075e+06
tikopia_suu,bench_idle_start_ns,1.00075e+06
tikopia_suu,bench_load_end_ns,997632
tikopia_suu,bench_load_start_ns,643
tikopia_suu,bench_mpixel_per_s,12.966
tikopia_suu,cell_area_um2,1.11668e+06
tikopia_suu,core_area_um2,4.09779e+06
tikopia_suu,die_area_um2,4.18786e+06
tikopia_suu,excepted_endpoints,364
tikopia_suu,exceptions,11
tikopia_suu,hold_slack_ns,0.050508
tikopia_suu,max_delays_ns,48.51
tikopia_suu,period_ns,8.51
tikopia_suu,power_mw,24.8882
tikopia_suu,setup_slack_ns,0.193849
tikopia_suu,synth_cells,32520
tikopia_suu,timed_endpoints,42317
tikopia_suu,wire_length_um,3.59419e+06
