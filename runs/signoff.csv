name,figure,value
ssb_tracker,bench_lanes,32
ssb_tracker,bench_update_cycles,118683
ssb_tracker,cell_area_um2,7188.1
ssb_tracker,core_area_um2,22671.8
ssb_tracker,die_area_um2,23996.9
ssb_tracker,excepted_endpoints,5047
ssb_tracker,exceptions,9
ssb_tracker,hold_slack_ns,0.003018
ssb_tracker,max_delays_ns,28.5
ssb_tracker,period_ns,1
ssb_tracker,power_mw,63.8196
ssb_tracker,setup_slack_ns,0.02498
ssb_tracker,synth_cells,42498
ssb_tracker,timed_endpoints,34921
ssb_tracker,update_cycles_over_bound,0.965845
ssb_tracker,wire_length_um,288885
