name,figure,value
rake_finger,bench_cycles,29360
rake_finger,bench_symbol_cycles,24576
rake_finger,bench_virus_end_ns,243284
rake_finger,bench_virus_start_ns,34950.6
rake_finger,cell_area_um2,423497
rake_finger,core_area_um2,1.27235e+06
rake_finger,die_area_um2,1.27386e+06
rake_finger,excepted_endpoints,0
rake_finger,exceptions,4
rake_finger,hold_slack_ns,0.069987
rake_finger,period_ns,8.4771
rake_finger,power_mw,46.6673
rake_finger,setup_slack_ns,0.186194
rake_finger,synth_cells,17958
rake_finger,timed_endpoints,13265
rake_finger,wire_length_um,1.82868e+06
rake_finger_eco,bench_cycles,29360
rake_finger_eco,bench_symbol_cycles,24576
rake_finger_eco,bench_virus_end_ns,243284
rake_finger_eco,bench_virus_start_ns,34950.6
rake_finger_eco,cell_area_um2,426163
rake_finger_eco,core_area_um2,1.27235e+06
rake_finger_eco,die_area_um2,1.27386e+06
rake_finger_eco,excepted_endpoints,0
rake_finger_eco,exceptions,4
rake_finger_eco,hold_slack_ns,0.049024
rake_finger_eco,period_ns,8.4771
rake_finger_eco,power_mw,47.1964
rake_finger_eco,setup_slack_ns,0.073394
rake_finger_eco,synth_cells,18153
rake_finger_eco,timed_endpoints,13265
rake_finger_eco,wire_length_um,1.83831e+06
rake_finger_pv,bench_cycles,29360
rake_finger_pv,bench_symbol_cycles,24576
rake_finger_pv,bench_virus_end_ns,243284
rake_finger_pv,bench_virus_start_ns,34950.6
rake_finger_pv,cell_area_um2,423497
rake_finger_pv,core_area_um2,1.27235e+06
rake_finger_pv,die_area_um2,1.27386e+06
rake_finger_pv,excepted_endpoints,0
rake_finger_pv,exceptions,4
rake_finger_pv,hold_slack_ns,0.068697
rake_finger_pv,period_ns,8.4771
rake_finger_pv,power_mw,46.7027
rake_finger_pv,setup_slack_ns,0.226323
rake_finger_pv,synth_cells,17958
rake_finger_pv,timed_endpoints,13265
rake_finger_pv,wire_length_um,1.82987e+06
rake_top,bench_cycles,49138
rake_top,bench_symbol_cycles,24576
rake_top,bench_virus_end_ns,416594
rake_top,bench_virus_start_ns,208402
rake_top,cell_area_um2,563718
rake_top,core_area_um2,6.296e+06
rake_top,die_area_um2,6.30803e+06
rake_top,excepted_endpoints,796
rake_top,exceptions,18
rake_top,hold_slack_ns,0.050077
rake_top,max_delays_ns,8
rake_top,period_ns,8.4771
rake_top,power_mw,221.98
rake_top,setup_slack_ns,0.175739
rake_top,synth_cells,16510
rake_top,timed_endpoints,22630
rake_top,wire_length_um,2.56592e+06
rake_top_eco,bench_cycles,49138
rake_top_eco,bench_symbol_cycles,24576
rake_top_eco,cell_area_um2,562903
rake_top_eco,core_area_um2,6.296e+06
rake_top_eco,die_area_um2,6.30803e+06
rake_top_eco,excepted_endpoints,796
rake_top_eco,exceptions,18
rake_top_eco,hold_slack_ns,0.075213
rake_top_eco,max_delays_ns,8
rake_top_eco,period_ns,8.4771
rake_top_eco,power_mw,222.081
rake_top_eco,setup_slack_ns,0.372374
rake_top_eco,synth_cells,16436
rake_top_eco,timed_endpoints,22625
rake_top_eco,wire_length_um,2.55536e+06
rake_top_pv,bench_cycles,49138
rake_top_pv,bench_symbol_cycles,24576
rake_top_pv,bench_virus_end_ns,416594
rake_top_pv,bench_virus_start_ns,208402
rake_top_pv,cell_area_um2,563718
rake_top_pv,core_area_um2,6.296e+06
rake_top_pv,die_area_um2,6.30803e+06
rake_top_pv,excepted_endpoints,796
rake_top_pv,exceptions,18
rake_top_pv,hold_slack_ns,0.050033
rake_top_pv,max_delays_ns,8
rake_top_pv,period_ns,8.4771
rake_top_pv,power_mw,222.128
rake_top_pv,setup_slack_ns,0.174219
rake_top_pv,synth_cells,16510
rake_top_pv,timed_endpoints,22630
rake_top_pv,wire_length_um,2.56592e+06
