name,figure,value
lfr_engine,bench_lane_cycles,144
lfr_engine,cell_area_um2,569540
lfr_engine,core_area_um2,7.01469e+06
lfr_engine,die_area_um2,7.12845e+06
lfr_engine,excepted_endpoints,51
lfr_engine,exceptions,13
lfr_engine,hold_slack_ns,0.05454
lfr_engine,max_delays_ns,62
lfr_engine,period_ns,12
lfr_engine,power_mw,135.63
lfr_engine,setup_slack_ns,0.683425
lfr_engine,synth_cells,65758
lfr_engine,timed_endpoints,19674
lfr_engine,wire_length_um,2.74925e+06
