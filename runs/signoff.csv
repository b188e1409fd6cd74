name,figure,value
hme,bench_ctu_cycles,1152
hme,cell_area_um2,9241.8
hme,core_area_um2,19744.2
hme,die_area_um2,20393.9
hme,excepted_endpoints,30656
hme,exceptions,13
hme,hold_slack_ns,0.00413
hme,max_delays_ns,7.889
hme,period_ns,0.889
hme,power_mw,79.3709
hme,setup_slack_ns,0.025269
hme,synth_cells,49798
hme,timed_endpoints,75934
hme,wire_length_um,267348
