run,stage,setup_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,commit,record
first_placement,global placement,56.5,0.0,-7.9,0.099,,10917,52828,9cbd618,first_placement.rst
placement_2b39582,global placement,47.1,0.0,-6.6,0.099,,10873,52173,2b39582,
first_signoff_077f0a7,sign-off,25.3,0.0,4.1,,128,11131,55607,077f0a7,first_signoff.rst
first_signoff_b001d34,sign-off,25.3,0.0,4.1,0,0,11131,55607,b001d34,first_signoff.rst
first_signoff_d3eb987,sign-off,25.3,0.0,4.1,0,0,11131,55607,d3eb987,first_signoff.rst
signoff_6be5b7a,sign-off,25.3,0.0,4.1,0,0,11131,55607,6be5b7a,routed_wires.rst
signoff_6db60db,sign-off,31.9,0.0,4.1,0,0,11142,55689,6db60db,routed_wires.rst
recovery_6db60db,recovery ECO sign-off,26.4,0.0,4.1,0,0,11142,55689,6db60db,recovery.rst
trial_b8af01a,sign-off (trial build; --release; not recorded),34.5,0.0,6.9,0,0,11148,55742,b8af01a,closure.rst
recovery_trial_b8af01a,recovery ECO sign-off (trial; --release; not recorded),25.7,0.0,6.9,0,0,11148,55742,b8af01a,closure.rst
signoff_74f2b5d,sign-off (recorded),34.5,0.0,6.9,0,0,11148,55742,74f2b5d,closure.rst
recovery_74f2b5d,recovery ECO sign-off (recorded),25.7,0.0,6.9,0,0,11148,55742,74f2b5d,closure.rst
release_dcbcb75,sign-off (release 1.0; --release),34.5,0.0,6.9,0,0,11148,55742,dcbcb75,release.rst
recovery_release_dcbcb75,recovery ECO sign-off (release 1.0; --release),25.7,0.0,6.9,0,0,11148,55742,dcbcb75,release.rst
hme_released_at_833_4d9218d,release 1.0 routed database timed at 833 ps (own extraction; no repair),-28.1,-553.7,,,,11148,55742,4d9218d,hme_fast.rst
hme_fast_placement_4d9218d,global placement (hme_fast at 833 ps),77.5,0.0,-10.2,,,10992,53628,4d9218d,hme_fast.rst
hme_fast_groute_4d9218d,global route (hme_fast),52.6,0.0,6.5,0,,11324,58293,4d9218d,hme_fast.rst
signoff_hme_fast_4d9218d,sign-off (hme_fast; recorded),58.8,0.0,5.3,0,0,11324,58293,4d9218d,hme_fast.rst
recovery_hme_fast_4d9218d,recovery ECO sign-off (hme_fast; recorded),25.8,0.0,5.3,0,0,11324,58293,4d9218d,hme_fast.rst
release_125dc28,sign-off (release 1.1; --release),34.5,0.0,6.9,0,0,11148,55742,125dc28,release_1_1.rst
recovery_release_125dc28,recovery ECO sign-off (release 1.1; --release),25.7,0.0,6.9,0,0,11148,55742,125dc28,release_1_1.rst
release_hme_fast_125dc28,sign-off (hme_fast; release 1.1; --release),58.8,0.0,5.3,0,0,11324,58293,125dc28,release_1_1.rst
recovery_release_hme_fast_125dc28,recovery ECO sign-off (hme_fast; release 1.1; --release),25.8,0.0,5.3,0,0,11324,58293,125dc28,release_1_1.rst
