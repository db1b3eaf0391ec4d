name,figure,value
rubellite_tpe,bench_frame_cycles,712
rubellite_tpe,bench_peak_end_ns,108591
rubellite_tpe,bench_peak_start_ns,104499
rubellite_tpe,cell_area_um2,924417
rubellite_tpe,core_area_um2,3.35187e+06
rubellite_tpe,die_area_um2,3.44434e+06
rubellite_tpe,excepted_endpoints,2032
rubellite_tpe,exceptions,8
rubellite_tpe,hold_slack_ns,0.063883
rubellite_tpe,max_delays_ns,5
rubellite_tpe,period_ns,8.333
rubellite_tpe,power_mw,148.344
rubellite_tpe,setup_slack_ns,0.56585
rubellite_tpe,synth_cells,40049
rubellite_tpe,timed_endpoints,35033
rubellite_tpe,wire_length_um,3.05577e+06
