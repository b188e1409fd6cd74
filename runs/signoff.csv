name,figure,value
hme,bench_ctu_cycles,1152
hme,cell_area_um2,9364.63
hme,core_area_um2,19744.2
hme,die_area_um2,20393.9
hme,excepted_endpoints,30660
hme,exceptions,13
hme,hold_slack_ns,0.005999
hme,max_delays_ns,7.889
hme,period_ns,0.889
hme,power_mw,80.2379
hme,setup_slack_ns,0.033358
hme,synth_cells,49898
hme,timed_endpoints,75944
hme,wire_length_um,278883
hme_compact,bench_ctu_cycles,1152
hme_compact,cell_area_um2,9281.29
hme_compact,core_area_um2,15685.2
hme_compact,die_area_um2,16264.9
hme_compact,excepted_endpoints,30660
hme_compact,exceptions,13
hme_compact,hold_slack_ns,0.003873
hme_compact,max_delays_ns,7.889
hme_compact,period_ns,0.889
hme_compact,power_mw,79.1347
hme_compact,setup_slack_ns,0.033397
hme_compact,synth_cells,49898
hme_compact,timed_endpoints,75944
hme_compact,wire_length_um,260132
hme_compact_recovery,bench_ctu_cycles,1152
hme_compact_recovery,cell_area_um2,9281.29
hme_compact_recovery,core_area_um2,15685.2
hme_compact_recovery,die_area_um2,16264.9
hme_compact_recovery,excepted_endpoints,30660
hme_compact_recovery,exceptions,13
hme_compact_recovery,hold_slack_ns,0.004976
hme_compact_recovery,max_delays_ns,7.889
hme_compact_recovery,period_ns,0.889
hme_compact_recovery,power_mw,78.9906
hme_compact_recovery,setup_slack_ns,0.024903
hme_compact_recovery,synth_cells,49898
hme_compact_recovery,timed_endpoints,75944
hme_compact_recovery,wire_length_um,260132
hme_fast,bench_ctu_cycles,1152
hme_fast,cell_area_um2,9407.28
hme_fast,core_area_um2,19744.2
hme_fast,die_area_um2,20393.9
hme_fast,excepted_endpoints,30660
hme_fast,exceptions,13
hme_fast,hold_slack_ns,0.007197
hme_fast,max_delays_ns,7.833
hme_fast,period_ns,0.833
hme_fast,power_mw,83.5392
hme_fast,setup_slack_ns,0.040507
hme_fast,synth_cells,50535
hme_fast,timed_endpoints,75944
hme_fast,wire_length_um,276148
hme_fast_recovery,bench_ctu_cycles,1152
hme_fast_recovery,cell_area_um2,9407.28
hme_fast_recovery,core_area_um2,19744.2
hme_fast_recovery,die_area_um2,20393.9
hme_fast_recovery,excepted_endpoints,30660
hme_fast_recovery,exceptions,13
hme_fast_recovery,hold_slack_ns,0.007197
hme_fast_recovery,max_delays_ns,7.833
hme_fast_recovery,period_ns,0.833
hme_fast_recovery,power_mw,83.3611
hme_fast_recovery,setup_slack_ns,0.024849
hme_fast_recovery,synth_cells,50535
hme_fast_recovery,timed_endpoints,75944
hme_fast_recovery,wire_length_um,276148
hme_lp,bench_ctu_cycles,1152
hme_lp,cell_area_um2,8853.3
hme_lp,core_area_um2,19744.2
hme_lp,die_area_um2,20393.9
hme_lp,excepted_endpoints,31306
hme_lp,exceptions,13
hme_lp,hold_slack_ns,0.004751
hme_lp,max_delays_ns,7.889
hme_lp,period_ns,0.889
hme_lp,power_mw,73.2584
hme_lp,setup_slack_ns,0.042037
hme_lp,synth_cells,44396
hme_lp,timed_endpoints,76913
hme_lp,wire_length_um,248932
hme_lp_recovery,bench_ctu_cycles,1152
hme_lp_recovery,cell_area_um2,8853.3
hme_lp_recovery,core_area_um2,19744.2
hme_lp_recovery,die_area_um2,20393.9
hme_lp_recovery,excepted_endpoints,31306
hme_lp_recovery,exceptions,13
hme_lp_recovery,hold_slack_ns,0.005774
hme_lp_recovery,max_delays_ns,7.889
hme_lp_recovery,period_ns,0.889
hme_lp_recovery,power_mw,73.1124
hme_lp_recovery,setup_slack_ns,0.023467
hme_lp_recovery,synth_cells,44396
hme_lp_recovery,timed_endpoints,76913
hme_lp_recovery,wire_length_um,248932
hme_recovery,bench_ctu_cycles,1152
hme_recovery,cell_area_um2,9364.63
hme_recovery,core_area_um2,19744.2
hme_recovery,die_area_um2,20393.9
hme_recovery,excepted_endpoints,30660
hme_recovery,exceptions,13
hme_recovery,hold_slack_ns,0.005948
hme_recovery,max_delays_ns,7.889
hme_recovery,period_ns,0.889
hme_recovery,power_mw,79.9577
hme_recovery,setup_slack_ns,0.027397
hme_recovery,synth_cells,49898
hme_recovery,timed_endpoints,75944
hme_recovery,wire_length_um,278883
hme_rev2,bench_ctu_cycles,1152
hme_rev2,cell_area_um2,9553.53
hme_rev2,core_area_um2,19744.2
hme_rev2,die_area_um2,20393.9
hme_rev2,excepted_endpoints,30660
hme_rev2,exceptions,13
hme_rev2,hold_slack_ns,0.00756
hme_rev2,max_delays_ns,7.889
hme_rev2,period_ns,0.889
hme_rev2,power_mw,80.9026
hme_rev2,setup_slack_ns,0.025093
hme_rev2,synth_cells,49711
hme_rev2,timed_endpoints,75944
hme_rev2,wire_length_um,284501
hme_spare,bench_ctu_cycles,1152
hme_spare,cell_area_um2,9553.53
hme_spare,core_area_um2,19744.2
hme_spare,die_area_um2,20393.9
hme_spare,excepted_endpoints,30660
hme_spare,exceptions,13
hme_spare,hold_slack_ns,0.006504
hme_spare,max_delays_ns,7.889
hme_spare,period_ns,0.889
hme_spare,power_mw,81.3335
hme_spare,setup_slack_ns,0.097855
hme_spare,synth_cells,49898
hme_spare,timed_endpoints,75944
hme_spare,wire_length_um,284198
hme_spare_recovery,bench_ctu_cycles,1152
hme_spare_recovery,cell_area_um2,9553.53
hme_spare_recovery,core_area_um2,19744.2
hme_spare_recovery,die_area_um2,20393.9
hme_spare_recovery,excepted_endpoints,30660
hme_spare_recovery,exceptions,13
hme_spare_recovery,hold_slack_ns,0.007562
hme_spare_recovery,max_delays_ns,7.889
hme_spare_recovery,period_ns,0.889
hme_spare_recovery,power_mw,80.9018
hme_spare_recovery,setup_slack_ns,0.025088
hme_spare_recovery,synth_cells,49898
hme_spare_recovery,timed_endpoints,75944
hme_spare_recovery,wire_length_um,284198
