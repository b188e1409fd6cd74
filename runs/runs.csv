run,stage,setup_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,commit,record,power_mw
first_placement,global placement,56.5,0.0,-7.9,0.099,,10917,52828,9cbd618,first_placement.rst,
placement_2b39582,global placement,47.1,0.0,-6.6,0.099,,10873,52173,2b39582,,
first_signoff_077f0a7,sign-off,25.3,0.0,4.1,,128,11131,55607,077f0a7,first_signoff.rst,
first_signoff_b001d34,sign-off,25.3,0.0,4.1,0,0,11131,55607,b001d34,first_signoff.rst,
first_signoff_d3eb987,sign-off,25.3,0.0,4.1,0,0,11131,55607,d3eb987,first_signoff.rst,
signoff_6be5b7a,sign-off,25.3,0.0,4.1,0,0,11131,55607,6be5b7a,routed_wires.rst,
signoff_6db60db,sign-off,31.9,0.0,4.1,0,0,11142,55689,6db60db,routed_wires.rst,
recovery_6db60db,recovery ECO sign-off,26.4,0.0,4.1,0,0,11142,55689,6db60db,recovery.rst,
trial_b8af01a,sign-off (trial build; --release; not recorded),34.5,0.0,6.9,0,0,11148,55742,b8af01a,closure.rst,
recovery_trial_b8af01a,recovery ECO sign-off (trial; --release; not recorded),25.7,0.0,6.9,0,0,11148,55742,b8af01a,closure.rst,
signoff_74f2b5d,sign-off (recorded),34.5,0.0,6.9,0,0,11148,55742,74f2b5d,closure.rst,
recovery_74f2b5d,recovery ECO sign-off (recorded),25.7,0.0,6.9,0,0,11148,55742,74f2b5d,closure.rst,
release_dcbcb75,sign-off (release 1.0; --release),34.5,0.0,6.9,0,0,11148,55742,dcbcb75,release.rst,
recovery_release_dcbcb75,recovery ECO sign-off (release 1.0; --release),25.7,0.0,6.9,0,0,11148,55742,dcbcb75,release.rst,
hme_released_at_833_4d9218d,release 1.0 routed database timed at 833 ps (own extraction; no repair),-28.1,-553.7,,,,11148,55742,4d9218d,hme_fast.rst,
hme_fast_placement_4d9218d,global placement (hme_fast at 833 ps),77.5,0.0,-10.2,,,10992,53628,4d9218d,hme_fast.rst,
hme_fast_groute_4d9218d,global route (hme_fast),52.6,0.0,6.5,0,,11324,58293,4d9218d,hme_fast.rst,
signoff_hme_fast_4d9218d,sign-off (hme_fast; recorded),58.8,0.0,5.3,0,0,11324,58293,4d9218d,hme_fast.rst,
recovery_hme_fast_4d9218d,recovery ECO sign-off (hme_fast; recorded),25.8,0.0,5.3,0,0,11324,58293,4d9218d,hme_fast.rst,
release_125dc28,sign-off (release 1.1; --release),34.5,0.0,6.9,0,0,11148,55742,125dc28,release_1_1.rst,
recovery_release_125dc28,recovery ECO sign-off (release 1.1; --release),25.7,0.0,6.9,0,0,11148,55742,125dc28,release_1_1.rst,
release_hme_fast_125dc28,sign-off (hme_fast; release 1.1; --release),58.8,0.0,5.3,0,0,11324,58293,125dc28,release_1_1.rst,
recovery_release_hme_fast_125dc28,recovery ECO sign-off (hme_fast; release 1.1; --release),25.8,0.0,5.3,0,0,11324,58293,125dc28,release_1_1.rst,
hme_compact_a_placement,global placement (hme_compact run A: faster grade's grid),57.6,0.0,-10.4,0.0996,,10823,52684,50887d8,hme_compact.rst,
hme_compact_a_groute,global route (hme_compact run A),46.1,0.0,7.3,0,,,,50887d8,hme_compact.rst,
hme_compact_b_placement,global placement (hme_compact run B: fences on seven units; stopped),-15.2,-19.6,-10.2,0.0975,,10845,52948,50887d8,hme_compact.rst,
hme_compact_f_placement,global placement (hme_compact run F: fences tiling the core; no buffering),-348.0,-237848.9,-10.4,0.0975,,10650,50449,50887d8,hme_compact.rst,
hme_compact_f_groute,global route (hme_compact run F; stopped),21.7,0.0,7.0,5,,,,50887d8,hme_compact.rst,
hme_compact_c_groute,global route (hme_compact run C: M7 5.4 um and M5 2.7 um),41.1,0.0,5.2,0,,,,50887d8,hme_compact.rst,
hme_compact_c_route,detailed route (hme_compact run C),49.2,0.0,5.9,0,3,,,50887d8,hme_compact.rst,
hme_compact_d_groute,global route (hme_compact run D: M7 5.4 um),25.1,0.0,6.0,1,,,,50887d8,hme_compact.rst,
hme_compact_d_route,detailed route (hme_compact run D; stopped),,,,1,6,,,50887d8,hme_compact.rst,
hme_compact_placement_50887d8,global placement (hme_compact run E),68.7,0.0,-10.4,0.0985,,10830,52769,50887d8,hme_compact.rst,
hme_compact_groute_50887d8,global route (hme_compact run E),41.3,0.0,5.2,0,,,,50887d8,hme_compact.rst,
hme_compact_route_50887d8,detailed route (hme_compact run E),49.8,0.0,5.8,0,0,11189,56480,50887d8,hme_compact.rst,
signoff_hme_compact_50887d8,sign-off (hme_compact; recorded),55.1,0.0,5.5,0,0,11189,56480,50887d8,hme_compact.rst,
recovery_hme_compact_50887d8,recovery ECO sign-off (hme_compact; recorded),25.9,0.0,6.4,0,0,11189,56480,50887d8,hme_compact.rst,
release_190d2dd,sign-off (release 1.2; --release),34.5,0.0,6.9,0,0,11148,55742,190d2dd,release_1_2.rst,
recovery_release_190d2dd,recovery ECO sign-off (release 1.2; --release),25.7,0.0,6.9,0,0,11148,55742,190d2dd,release_1_2.rst,
release_hme_fast_190d2dd,sign-off (hme_fast; release 1.2; --release),58.8,0.0,5.3,0,0,11324,58293,190d2dd,release_1_2.rst,
recovery_release_hme_fast_190d2dd,recovery ECO sign-off (hme_fast; release 1.2; --release),25.8,0.0,5.3,0,0,11324,58293,190d2dd,release_1_2.rst,
release_hme_compact_190d2dd,sign-off (hme_compact; release 1.2; --release),55.1,0.0,5.5,0,0,11189,56480,190d2dd,release_1_2.rst,
recovery_release_hme_compact_190d2dd,recovery ECO sign-off (hme_compact; release 1.2; --release),25.9,0.0,6.4,0,0,11189,56480,190d2dd,release_1_2.rst,
hme_lp_placement_ec75643,global placement (hme_lp runs A and B),48.4,0.0,-10.6,0.099,,10460,47069,ec75643,hme_lp.rst,
hme_lp_a_groute,global route (hme_lp run A: hme's tree),32.7,0.0,7.1,0,,,,ec75643,hme_lp.rst,
hme_lp_a_route,detailed route and ECO (hme_lp run A; power by sign-off's power check),34.9,0.0,5.5,0,,,,ec75643,hme_lp.rst,73.18
hme_lp_b_groute,global route (hme_lp run B: tree of BUFx4 and BUFx8),32.0,0.0,6.4,0,,,,7e9fb37,hme_lp.rst,
hme_lp_b_route,detailed route and ECO (hme_lp run B; power by sign-off's power check),35.8,0.0,6.7,0,0,,,7e9fb37,hme_lp.rst,72.53
signoff_hme_lp_7e9fb37,sign-off (hme_lp; recorded),43.3,0.0,6.5,0,0,10711,50860,7e9fb37,hme_lp.rst,72.53
recovery_hme_lp_7e9fb37,recovery ECO sign-off (hme_lp; recorded),25.3,0.0,6.7,0,0,10711,50860,7e9fb37,hme_lp.rst,72.36
release_d0694c6,sign-off (release 1.3; --release),34.5,0.0,6.9,0,0,11148,55742,d0694c6,release_1_3.rst,79.44
recovery_release_d0694c6,recovery ECO sign-off (release 1.3; --release),25.7,0.0,6.9,0,0,11148,55742,d0694c6,release_1_3.rst,79.29
release_hme_fast_d0694c6,sign-off (hme_fast; release 1.3; --release),58.8,0.0,5.3,0,0,11324,58293,d0694c6,release_1_3.rst,83.89
recovery_release_hme_fast_d0694c6,recovery ECO sign-off (hme_fast; release 1.3; --release),25.8,0.0,5.3,0,0,11324,58293,d0694c6,release_1_3.rst,83.61
release_hme_compact_d0694c6,sign-off (hme_compact; release 1.3; --release),55.1,0.0,5.5,0,0,11189,56480,d0694c6,release_1_3.rst,79.32
recovery_release_hme_compact_d0694c6,recovery ECO sign-off (hme_compact; release 1.3; --release),25.9,0.0,6.4,0,0,11189,56480,d0694c6,release_1_3.rst,79.19
release_hme_lp_d0694c6,sign-off (hme_lp; release 1.3; --release),43.3,0.0,6.5,0,0,10711,50860,d0694c6,release_1_3.rst,72.53
recovery_release_hme_lp_d0694c6,recovery ECO sign-off (hme_lp; release 1.3; --release),25.3,0.0,6.7,0,0,10711,50860,d0694c6,release_1_3.rst,72.36
hme_spare_islands_50,detailed route (hme_spare: 50 islands at the tile centres; 3 router faults at a pin of u_cand1),,,,,3,,,before 09a0860,hme_spare.rst,
hme_spare_islands_46,detailed route (hme_spare: 46 islands 8 um from the pin faces; 3 faults at the same pin),,,,,3,,,before 09a0860,hme_spare.rst,
hme_spare_islands_41,detailed route (hme_spare: 41 islands clear of pin faces and macro bottoms; 21 faults at vias inside three register files' edges),,,,,21,,,before 09a0860,hme_spare.rst,
signoff_hme_spare_a_09a0860,sign-off (hme_spare run A: V4 keep-out; spare flops in the tree; all but the record passed),45.3,0.0,7.4,0,0,9508,58941,09a0860,hme_spare.rst,80.03
signoff_hme_spare_5f55702,sign-off (hme_spare run B: spare flops on leaf nets; recorded),36.9,0.0,7.0,0,0,9316,56393,5f55702,hme_spare.rst,79.61
recovery_hme_spare_5f55702,recovery ECO sign-off (hme_spare_recovery; recorded),26.3,0.0,7.0,0,0,9316,56393,5f55702,hme_spare.rst,79.46
metal_eco_hme_rev2,metal ECO (hme_rev2: 9 spares; 22 nets routed on M2 to M4 with 0 router violations),,,,,0,,,e42fcbe,hme_rev2.rst,
signoff_hme_rev2_5f55702,"sign-off (hme_rev2; frozen: 0 cells changed, 23 nets rerouted; recorded)",26.3,0.0,7.0,0,0,9316,56393,5f55702,hme_rev2.rst,79.46
release_b919cc7,sign-off (release 1.4; --release),34.5,0.0,6.9,0,0,11148,55742,b919cc7,release_1_4.rst,79.44
recovery_release_b919cc7,recovery ECO sign-off (release 1.4; --release),25.7,0.0,6.9,0,0,11148,55742,b919cc7,release_1_4.rst,79.29
release_hme_fast_b919cc7,sign-off (hme_fast; release 1.4; --release),58.8,0.0,5.3,0,0,11324,58293,b919cc7,release_1_4.rst,83.89
recovery_release_hme_fast_b919cc7,recovery ECO sign-off (hme_fast; release 1.4; --release),25.8,0.0,5.3,0,0,11324,58293,b919cc7,release_1_4.rst,83.61
release_hme_compact_b919cc7,sign-off (hme_compact; release 1.4; --release),55.1,0.0,5.5,0,0,11188,56480,b919cc7,release_1_4.rst,79.32
recovery_release_hme_compact_b919cc7,recovery ECO sign-off (hme_compact; release 1.4; --release),25.9,0.0,6.4,0,0,11188,56480,b919cc7,release_1_4.rst,79.19
release_hme_lp_b919cc7,sign-off (hme_lp; release 1.4; --release),43.3,0.0,6.5,0,0,10712,50860,b919cc7,release_1_4.rst,72.53
recovery_release_hme_lp_b919cc7,recovery ECO sign-off (hme_lp; release 1.4; --release),25.3,0.0,6.7,0,0,10712,50860,b919cc7,release_1_4.rst,72.36
release_hme_spare_b919cc7,sign-off (hme_spare; release 1.4; --release),36.9,0.0,7.0,0,0,11205,56393,b919cc7,release_1_4.rst,79.61
recovery_release_hme_spare_b919cc7,recovery ECO sign-off (hme_spare; release 1.4; --release),26.3,0.0,7.0,0,0,11205,56393,b919cc7,release_1_4.rst,79.46
release_hme_rev2_b919cc7,"sign-off (hme_rev2; frozen: 0 cells changed, 23 nets rerouted; release 1.4; --release)",26.3,0.0,7.0,0,0,11205,56393,b919cc7,release_1_4.rst,79.46
signoff_hme_8657db7,sign-off (mended ports; recorded),33.4,0.0,6.0,0,0,11254,57445,8657db7,port_faults.rst,80.24
recovery_signoff_hme_8657db7,recovery ECO sign-off (mended ports; recorded),27.4,0.0,5.9,0,0,11254,57445,8657db7,port_faults.rst,79.96
signoff_hme_fast_8657db7,sign-off (hme_fast; mended ports; recorded),40.5,0.0,7.2,0,0,11297,58233,8657db7,port_faults.rst,83.54
recovery_signoff_hme_fast_8657db7,recovery ECO sign-off (hme_fast; mended ports; recorded),24.8,0.0,7.2,0,0,11297,58233,8657db7,port_faults.rst,83.36
signoff_hme_compact_8657db7,sign-off (hme_compact; mended ports; recorded),33.4,0.0,3.9,0,0,11171,55979,8657db7,port_faults.rst,79.13
recovery_signoff_hme_compact_8657db7,recovery ECO sign-off (hme_compact; mended ports; recorded),24.9,0.0,5.0,0,0,11171,55979,8657db7,port_faults.rst,78.99
signoff_hme_lp_8657db7,sign-off (hme_lp; mended ports; recorded),42.0,0.0,4.8,0,0,10743,51257,8657db7,port_faults.rst,73.26
recovery_signoff_hme_lp_8657db7,recovery ECO sign-off (hme_lp; mended ports; recorded),23.5,0.0,5.8,0,0,10743,51257,8657db7,port_faults.rst,73.11
signoff_hme_spare_8657db7,sign-off (hme_spare; mended ports; recorded),88.5,0.0,5.4,0,0,11422,58866,8657db7,port_faults.rst,81.18
recovery_signoff_hme_spare_8657db7,recovery ECO sign-off (hme_spare; mended ports; recorded),25.3,0.0,7.9,0,0,11422,58866,8657db7,port_faults.rst,80.78
signoff_hme_rev2_8657db7,"sign-off (hme_rev2; frozen: 0 cells changed, 39 nets rerouted; mended ports; recorded)",25.3,0.0,7.9,0,0,11422,58866,8657db7,port_faults.rst,80.78
release_1_4_hme_rebuilt_3b28f94,power and IR checks only (hme of release 1.4 rebuilt bit for bit; 1978 hold buffers; drop 2.507%),,,,,,,,3b28f94,spare_drop.rst,79.44
release_1_4_hme_spare_rebuilt_3b28f94,power and IR checks only (hme_spare of release 1.4 rebuilt bit for bit; 2128 hold buffers; drop 2.511%),,,,,,,,3b28f94,spare_drop.rst,79.61
trial_hme_skew_10ps_2925f83,power and IR checks only (hme; tree skew bounded to 10 ps; 2569 hold buffers; drop 2.512%),71.3,,5.6,,0,,,2925f83,spare_drop.rst,80.26
trial_hme_spare_skew_10ps_2925f83,power and IR checks only (hme_spare; tree skew bounded to 10 ps; drop 2.526%),85.0,,6.9,,0,,,2925f83,spare_drop.rst,80.84
trial_hme_spare_untimed_tree_2925f83,power and IR checks only (hme_spare; tree built without regard to timing; drop 2.520%),65.7,,4.3,,0,,,2925f83,spare_drop.rst,80.84
trial_hme_spare_m7_2925f83,power and IR checks only (hme_spare; M7 straps every 10.8 um; drop 1.995%),63.3,,6.4,,0,,,2925f83,spare_drop.rst,81.18
trial_hme_spare_m7_skew_10ps_2925f83,power and IR checks only (hme_spare; M7 straps every 10.8 um and tree skew bounded to 10 ps; drop 1.996%),85.2,,6.6,,0,,,2925f83,spare_drop.rst,80.88
signoff_hme_spare_967b2dc,sign-off (hme_spare and its recovery; M7 straps every 10.8 um; failed clock slew 60.5 ps at TT at spare_36_flop_0),,,,0,0,,,967b2dc,spare_drop.rst,
signoff_hme_spare_3289349,sign-off (hme_spare; M7 straps every 10.8 um; far spare flops buffered; recorded),97.9,0.0,6.5,0,0,11443,58873,3289349,spare_drop.rst,81.33
recovery_signoff_hme_spare_3289349,recovery ECO sign-off (hme_spare; M7 straps every 10.8 um; recorded),25.1,0.0,7.6,0,0,11443,58873,3289349,spare_drop.rst,80.90
signoff_hme_rev2_3289349,"sign-off (hme_rev2; frozen: 0 cells changed, 39 nets rerouted; recorded)",25.1,0.0,7.6,0,0,11443,58873,3289349,spare_drop.rst,80.90
whole_signoff_bafbcfa,sign-off (whole make signoff on a clean checkout; --release),33.4,0.0,6.0,0,0,11254,57445,bafbcfa,whole_signoff.rst,80.24
recovery_whole_signoff_bafbcfa,recovery ECO sign-off (whole make signoff on a clean checkout; --release),27.4,0.0,5.9,0,0,11254,57445,bafbcfa,whole_signoff.rst,79.96
whole_signoff_hme_fast_bafbcfa,sign-off (hme_fast; whole make signoff on a clean checkout; --release),40.5,0.0,7.2,0,0,11297,58233,bafbcfa,whole_signoff.rst,83.54
recovery_whole_signoff_hme_fast_bafbcfa,recovery ECO sign-off (hme_fast; whole make signoff on a clean checkout; --release),24.8,0.0,7.2,0,0,11297,58233,bafbcfa,whole_signoff.rst,83.36
whole_signoff_hme_compact_bafbcfa,sign-off (hme_compact; whole make signoff on a clean checkout; --release),33.4,0.0,3.9,0,0,11171,55979,bafbcfa,whole_signoff.rst,79.13
recovery_whole_signoff_hme_compact_bafbcfa,recovery ECO sign-off (hme_compact; whole make signoff on a clean checkout; --release),24.9,0.0,5.0,0,0,11171,55979,bafbcfa,whole_signoff.rst,78.99
whole_signoff_hme_lp_bafbcfa,sign-off (hme_lp; whole make signoff on a clean checkout; --release),42.0,0.0,4.8,0,0,10743,51257,bafbcfa,whole_signoff.rst,73.26
recovery_whole_signoff_hme_lp_bafbcfa,recovery ECO sign-off (hme_lp; whole make signoff on a clean checkout; --release),23.5,0.0,5.8,0,0,10743,51257,bafbcfa,whole_signoff.rst,73.11
whole_signoff_hme_spare_bafbcfa,sign-off (hme_spare; whole make signoff on a clean checkout; --release),97.9,0.0,6.5,0,0,11443,58873,bafbcfa,whole_signoff.rst,81.33
recovery_whole_signoff_hme_spare_bafbcfa,recovery ECO sign-off (hme_spare; whole make signoff on a clean checkout; --release),25.1,0.0,7.6,0,0,11443,58873,bafbcfa,whole_signoff.rst,80.90
whole_signoff_hme_rev2_bafbcfa,"sign-off (hme_rev2; frozen: 0 cells changed, 39 nets rerouted; whole make signoff on a clean checkout; --release)",25.1,0.0,7.6,0,0,11443,58873,bafbcfa,whole_signoff.rst,80.90
