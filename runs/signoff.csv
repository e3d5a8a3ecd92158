name,figure,value
ssb_tracker,bench_lanes,32
ssb_tracker,bench_update_cycles,118683
ssb_tracker,cell_area_um2,7387.77
ssb_tracker,core_area_um2,22671.8
ssb_tracker,die_area_um2,23996.9
ssb_tracker,excepted_endpoints,5050
ssb_tracker,exceptions,11
ssb_tracker,hold_slack_ns,0.00481
ssb_tracker,max_delays_ns,31.4
ssb_tracker,period_ns,1
ssb_tracker,power_mw,64.1522
ssb_tracker,setup_slack_ns,0.037715
ssb_tracker,synth_cells,41886
ssb_tracker,timed_endpoints,35111
ssb_tracker,update_cycles_over_bound,0.965845
ssb_tracker,wire_length_um,286870
ssb_tracker_1g25,bench_lanes,32
ssb_tracker_1g25,bench_update_cycles,118683
ssb_tracker_1g25,cell_area_um2,7797.56
ssb_tracker_1g25,core_area_um2,22671.8
ssb_tracker_1g25,die_area_um2,23996.9
ssb_tracker_1g25,excepted_endpoints,5050
ssb_tracker_1g25,exceptions,11
ssb_tracker_1g25,hold_slack_ns,0.005593
ssb_tracker_1g25,max_delays_ns,30.6
ssb_tracker_1g25,period_ns,0.8
ssb_tracker_1g25,power_mw,80.5688
ssb_tracker_1g25,setup_slack_ns,0.016825
ssb_tracker_1g25,synth_cells,43921
ssb_tracker_1g25,timed_endpoints,35129
ssb_tracker_1g25,update_cycles_over_bound,0.965845
ssb_tracker_1g25,wire_length_um,306086
ssb_tracker_1g25_eco1,bench_lanes,32
ssb_tracker_1g25_eco1,bench_update_cycles,118683
ssb_tracker_1g25_eco1,cell_area_um2,7797.56
ssb_tracker_1g25_eco1,core_area_um2,22671.8
ssb_tracker_1g25_eco1,die_area_um2,23996.9
ssb_tracker_1g25_eco1,excepted_endpoints,4928
ssb_tracker_1g25_eco1,exceptions,11
ssb_tracker_1g25_eco1,hold_slack_ns,0.005793
ssb_tracker_1g25_eco1,max_delays_ns,30.6
ssb_tracker_1g25_eco1,period_ns,0.8
ssb_tracker_1g25_eco1,power_mw,80.5716
ssb_tracker_1g25_eco1,setup_slack_ns,0.016825
ssb_tracker_1g25_eco1,synth_cells,43649
ssb_tracker_1g25_eco1,timed_endpoints,35133
ssb_tracker_1g25_eco1,update_cycles_over_bound,0.965845
ssb_tracker_1g25_eco1,wire_length_um,306896
ssb_tracker_compact,bench_lanes,32
ssb_tracker_compact,bench_update_cycles,118683
ssb_tracker_compact,cell_area_um2,7340.13
ssb_tracker_compact,core_area_um2,18256.8
ssb_tracker_compact,die_area_um2,19447.7
ssb_tracker_compact,die_aspect,1.19239
ssb_tracker_compact,excepted_endpoints,4928
ssb_tracker_compact,exceptions,11
ssb_tracker_compact,hold_slack_ns,0.006292
ssb_tracker_compact,max_delays_ns,31.4
ssb_tracker_compact,period_ns,1
ssb_tracker_compact,power_mw,64.0265
ssb_tracker_compact,setup_slack_ns,0.036297
ssb_tracker_compact,synth_cells,42974
ssb_tracker_compact,timed_endpoints,35099
ssb_tracker_compact,update_cycles_over_bound,0.965845
ssb_tracker_compact,wire_length_um,283677
ssb_tracker_eco1,bench_lanes,32
ssb_tracker_eco1,bench_update_cycles,118683
ssb_tracker_eco1,cell_area_um2,7387.77
ssb_tracker_eco1,core_area_um2,22671.8
ssb_tracker_eco1,die_area_um2,23996.9
ssb_tracker_eco1,excepted_endpoints,4930
ssb_tracker_eco1,exceptions,11
ssb_tracker_eco1,hold_slack_ns,0.004856
ssb_tracker_eco1,max_delays_ns,31.4
ssb_tracker_eco1,period_ns,1
ssb_tracker_eco1,power_mw,64.1538
ssb_tracker_eco1,setup_slack_ns,0.037735
ssb_tracker_eco1,synth_cells,42974
ssb_tracker_eco1,timed_endpoints,35116
ssb_tracker_eco1,update_cycles_over_bound,0.965845
ssb_tracker_eco1,wire_length_um,287641
ssb_tracker_lp,bench_lanes,32
ssb_tracker_lp,bench_sram_idle_edges,0
ssb_tracker_lp,bench_sram_scan_edges,0
ssb_tracker_lp,bench_update_cycles,118683
ssb_tracker_lp,cell_area_um2,7388.62
ssb_tracker_lp,core_area_um2,22671.8
ssb_tracker_lp,die_area_um2,23996.9
ssb_tracker_lp,excepted_endpoints,4928
ssb_tracker_lp,exceptions,11
ssb_tracker_lp,hold_slack_ns,0.004926
ssb_tracker_lp,max_delays_ns,31.4
ssb_tracker_lp,period_ns,1
ssb_tracker_lp,power_mw,38.5872
ssb_tracker_lp,setup_slack_ns,0.02641
ssb_tracker_lp,synth_cells,41783
ssb_tracker_lp,timed_endpoints,35153
ssb_tracker_lp,update_cycles_over_bound,0.965845
ssb_tracker_lp,wire_length_um,295242
