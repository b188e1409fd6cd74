name,figure,value
hme,bench_ctu_cycles,1152
hme,cell_area_um2,9258.21
hme,core_area_um2,19744.2
hme,die_area_um2,20393.9
hme,excepted_endpoints,30656
hme,exceptions,13
hme,hold_slack_ns,0.006909
hme,max_delays_ns,7.889
hme,period_ns,0.889
hme,power_mw,79.4357
hme,setup_slack_ns,0.034453
hme,synth_cells,49798
hme,timed_endpoints,75934
hme,wire_length_um,267792
hme_compact,bench_ctu_cycles,1152
hme_compact,cell_area_um2,9298.83
hme_compact,core_area_um2,15685.2
hme_compact,die_area_um2,16264.9
hme_compact,excepted_endpoints,30656
hme_compact,exceptions,13
hme_compact,hold_slack_ns,0.005546
hme_compact,max_delays_ns,7.889
hme_compact,period_ns,0.889
hme_compact,power_mw,79.3228
hme_compact,setup_slack_ns,0.055133
hme_compact,synth_cells,49798
hme_compact,timed_endpoints,75934
hme_compact,wire_length_um,255631
hme_compact_recovery,bench_ctu_cycles,1152
hme_compact_recovery,cell_area_um2,9298.83
hme_compact_recovery,core_area_um2,15685.2
hme_compact_recovery,die_area_um2,16264.9
hme_compact_recovery,excepted_endpoints,30656
hme_compact_recovery,exceptions,13
hme_compact_recovery,hold_slack_ns,0.006356
hme_compact_recovery,max_delays_ns,7.889
hme_compact_recovery,period_ns,0.889
hme_compact_recovery,power_mw,79.1927
hme_compact_recovery,setup_slack_ns,0.025885
hme_compact_recovery,synth_cells,49798
hme_compact_recovery,timed_endpoints,75934
hme_compact_recovery,wire_length_um,255631
hme_fast,bench_ctu_cycles,1152
hme_fast,cell_area_um2,9433.99
hme_fast,core_area_um2,19744.2
hme_fast,die_area_um2,20393.9
hme_fast,excepted_endpoints,30656
hme_fast,exceptions,13
hme_fast,hold_slack_ns,0.005317
hme_fast,max_delays_ns,7.833
hme_fast,period_ns,0.833
hme_fast,power_mw,83.887
hme_fast,setup_slack_ns,0.05876
hme_fast,synth_cells,50421
hme_fast,timed_endpoints,75934
hme_fast,wire_length_um,280812
hme_fast_recovery,bench_ctu_cycles,1152
hme_fast_recovery,cell_area_um2,9433.99
hme_fast_recovery,core_area_um2,19744.2
hme_fast_recovery,die_area_um2,20393.9
hme_fast_recovery,excepted_endpoints,30656
hme_fast_recovery,exceptions,13
hme_fast_recovery,hold_slack_ns,0.005317
hme_fast_recovery,max_delays_ns,7.833
hme_fast_recovery,period_ns,0.833
hme_fast_recovery,power_mw,83.6055
hme_fast_recovery,setup_slack_ns,0.025814
hme_fast_recovery,synth_cells,50421
hme_fast_recovery,timed_endpoints,75934
hme_fast_recovery,wire_length_um,280812
hme_lp,bench_ctu_cycles,1152
hme_lp,cell_area_um2,8821.85
hme_lp,core_area_um2,19744.2
hme_lp,die_area_um2,20393.9
hme_lp,excepted_endpoints,31302
hme_lp,exceptions,13
hme_lp,hold_slack_ns,0.006526
hme_lp,max_delays_ns,7.889
hme_lp,period_ns,0.889
hme_lp,power_mw,72.5278
hme_lp,setup_slack_ns,0.043343
hme_lp,synth_cells,44335
hme_lp,timed_endpoints,76903
hme_lp,wire_length_um,257251
hme_lp_recovery,bench_ctu_cycles,1152
hme_lp_recovery,cell_area_um2,8821.85
hme_lp_recovery,core_area_um2,19744.2
hme_lp_recovery,die_area_um2,20393.9
hme_lp_recovery,excepted_endpoints,31302
hme_lp_recovery,exceptions,13
hme_lp_recovery,hold_slack_ns,0.006659
hme_lp_recovery,max_delays_ns,7.889
hme_lp_recovery,period_ns,0.889
hme_lp_recovery,power_mw,72.3559
hme_lp_recovery,setup_slack_ns,0.025319
hme_lp_recovery,synth_cells,44335
hme_lp_recovery,timed_endpoints,76903
hme_lp_recovery,wire_length_um,257251
hme_recovery,bench_ctu_cycles,1152
hme_recovery,cell_area_um2,9258.21
hme_recovery,core_area_um2,19744.2
hme_recovery,die_area_um2,20393.9
hme_recovery,excepted_endpoints,30656
hme_recovery,exceptions,13
hme_recovery,hold_slack_ns,0.006909
hme_recovery,max_delays_ns,7.889
hme_recovery,period_ns,0.889
hme_recovery,power_mw,79.2856
hme_recovery,setup_slack_ns,0.02567
hme_recovery,synth_cells,49798
hme_recovery,timed_endpoints,75934
hme_recovery,wire_length_um,267792
hme_rev2,bench_ctu_cycles,1152
hme_rev2,cell_area_um2,9315.67
hme_rev2,core_area_um2,19744.2
hme_rev2,die_area_um2,20393.9
hme_rev2,excepted_endpoints,30656
hme_rev2,exceptions,13
hme_rev2,hold_slack_ns,0.006992
hme_rev2,max_delays_ns,7.889
hme_rev2,period_ns,0.889
hme_rev2,power_mw,79.4649
hme_rev2,setup_slack_ns,0.026268
hme_rev2,synth_cells,49785
hme_rev2,timed_endpoints,75934
hme_rev2,wire_length_um,272043
hme_spare,bench_ctu_cycles,1152
hme_spare,cell_area_um2,9315.67
hme_spare,core_area_um2,19744.2
hme_spare,die_area_um2,20393.9
hme_spare,excepted_endpoints,30656
hme_spare,exceptions,13
hme_spare,hold_slack_ns,0.006992
hme_spare,max_delays_ns,7.889
hme_spare,period_ns,0.889
hme_spare,power_mw,79.6074
hme_spare,setup_slack_ns,0.036906
hme_spare,synth_cells,49798
hme_spare,timed_endpoints,75934
hme_spare,wire_length_um,271967
hme_spare_recovery,bench_ctu_cycles,1152
hme_spare_recovery,cell_area_um2,9315.67
hme_spare_recovery,core_area_um2,19744.2
hme_spare_recovery,die_area_um2,20393.9
hme_spare_recovery,excepted_endpoints,30656
hme_spare_recovery,exceptions,13
hme_spare_recovery,hold_slack_ns,0.006992
hme_spare_recovery,max_delays_ns,7.889
hme_spare_recovery,period_ns,0.889
hme_spare_recovery,power_mw,79.4646
hme_spare_recovery,setup_slack_ns,0.026268
hme_spare_recovery,synth_cells,49798
hme_spare_recovery,timed_endpoints,75934
hme_spare_recovery,wire_length_um,271967
