run,stage,setup_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,commit,record
first_placement,global placement,56.5,0.0,-7.9,0.099,,10917,52828,9cbd618,first_placement.rst
placement_2b39582,global placement,47.1,0.0,-6.6,0.099,,10873,52173,2b39582,
