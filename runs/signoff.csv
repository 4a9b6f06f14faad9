name,figure,value
braga_irc,bench_first_slot_error_db,0.222
braga_irc,bench_latency_cycles,360
braga_irc,bench_tile_interval_cycles,80
braga_irc,cell_area_um2,1.97786e+06
braga_irc,core_area_um2,5.84498e+06
braga_irc,die_area_um2,5.84498e+06
braga_irc,excepted_endpoints,8642
braga_irc,exceptions,13
braga_irc,hold_slack_ns,0.069554
braga_irc,max_delays_ns,47.518
braga_irc,period_ns,7.518
braga_irc,power_mw,66.5474
braga_irc,setup_slack_ns,0.113049
braga_irc,synth_cells,90581
braga_irc,timed_endpoints,113650
braga_irc,wire_length_um,8.07128e+06
braga_irc_eco,bench_first_slot_error_db,0.222
braga_irc_eco,bench_latency_cycles,360
braga_irc_eco,bench_tile_interval_cycles,80
braga_irc_eco,cell_area_um2,1.98786e+06
braga_irc_eco,core_area_um2,5.84498e+06
braga_irc_eco,die_area_um2,5.84498e+06
braga_irc_eco,excepted_endpoints,8660
braga_irc_eco,exceptions,13
braga_irc_eco,hold_slack_ns,0.048251
braga_irc_eco,max_delays_ns,47.518
braga_irc_eco,period_ns,7.518
braga_irc_eco,power_mw,72.8587
braga_irc_eco,setup_slack_ns,0.186795
braga_irc_eco,synth_cells,92169
braga_irc_eco,timed_endpoints,114620
braga_irc_eco,wire_length_um,7.73905e+06
