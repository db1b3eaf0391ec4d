name,figure,value
rubellite_tpe,bench_frame_cycles,712
rubellite_tpe,bench_peak_end_ns,108591
rubellite_tpe,bench_peak_start_ns,104499
rubellite_tpe,cell_area_um2,924081
rubellite_tpe,core_area_um2,3.31216e+06
rubellite_tpe,die_area_um2,3.34335e+06
rubellite_tpe,excepted_endpoints,2058
rubellite_tpe,exceptions,8
rubellite_tpe,hold_slack_ns,0.115549
rubellite_tpe,max_delays_ns,5
rubellite_tpe,period_ns,8.333
rubellite_tpe,power_mw,110.696
rubellite_tpe,setup_slack_ns,0.250065
rubellite_tpe,synth_cells,35776
rubellite_tpe,timed_endpoints,35253
rubellite_tpe,wire_length_um,2.96643e+06
rubellite_tpe_eco,bench_frame_cycles,712
rubellite_tpe_eco,bench_peak_end_ns,108591
rubellite_tpe_eco,bench_peak_start_ns,104499
rubellite_tpe_eco,cell_area_um2,924081
rubellite_tpe_eco,core_area_um2,3.31216e+06
rubellite_tpe_eco,die_area_um2,3.34335e+06
rubellite_tpe_eco,excepted_endpoints,2058
rubellite_tpe_eco,exceptions,8
rubellite_tpe_eco,hold_slack_ns,0.115549
rubellite_tpe_eco,max_delays_ns,5
rubellite_tpe_eco,period_ns,8.333
rubellite_tpe_eco,power_mw,110.696
rubellite_tpe_eco,setup_slack_ns,0.250068
rubellite_tpe_eco,synth_cells,35974
rubellite_tpe_eco,timed_endpoints,35253
rubellite_tpe_eco,wire_length_um,2.96651e+06
