name,figure,value
ssb_tracker,bench_lanes,32
ssb_tracker,bench_update_cycles,118683
ssb_tracker,cell_area_um2,7183.83
ssb_tracker,core_area_um2,22671.8
ssb_tracker,die_area_um2,23996.9
ssb_tracker,excepted_endpoints,5050
ssb_tracker,exceptions,11
ssb_tracker,hold_slack_ns,0.006182
ssb_tracker,max_delays_ns,31.4
ssb_tracker,period_ns,1
ssb_tracker,power_mw,63.9186
ssb_tracker,setup_slack_ns,0.024354
ssb_tracker,synth_cells,41886
ssb_tracker,timed_endpoints,34921
ssb_tracker,update_cycles_over_bound,0.965845
ssb_tracker,wire_length_um,283456
ssb_tracker_1g25,bench_lanes,32
ssb_tracker_1g25,bench_update_cycles,118683
ssb_tracker_1g25,cell_area_um2,7757.16
ssb_tracker_1g25,core_area_um2,22671.8
ssb_tracker_1g25,die_area_um2,23996.9
ssb_tracker_1g25,excepted_endpoints,5050
ssb_tracker_1g25,exceptions,11
ssb_tracker_1g25,hold_slack_ns,0.004204
ssb_tracker_1g25,max_delays_ns,30.6
ssb_tracker_1g25,period_ns,0.8
ssb_tracker_1g25,power_mw,80.9767
ssb_tracker_1g25,setup_slack_ns,0.019482
ssb_tracker_1g25,synth_cells,43921
ssb_tracker_1g25,timed_endpoints,34921
ssb_tracker_1g25,update_cycles_over_bound,0.965845
ssb_tracker_1g25,wire_length_um,302789
