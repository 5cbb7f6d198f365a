name,figure,value
lfr_engine,bench_lane_cycles,144
lfr_engine,cell_area_um2,548133
lfr_engine,core_area_um2,7.01469e+06
lfr_engine,die_area_um2,7.12845e+06
lfr_engine,excepted_endpoints,51
lfr_engine,exceptions,13
lfr_engine,hold_slack_ns,0.041339
lfr_engine,max_delays_ns,62
lfr_engine,period_ns,12
lfr_engine,power_mw,128.948
lfr_engine,setup_slack_ns,0.456824
lfr_engine,synth_cells,65758
lfr_engine,timed_endpoints,18638
lfr_engine,wire_length_um,2.71606e+06
