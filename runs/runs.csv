run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
01_first_synthesis,d10ac21,synthesis,0,0,,,,28900,estimate by synthesis; 50914 cells at 20 descriptors
02_first_placement,6d75c98,placement,17.2,0,,,,31683,56516 placed cells; utilization 64.2%
