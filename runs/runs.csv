run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lane-01,lane,early,,,,,,1264,47a94fd,"early sign-off before the fixes: sdc 11 of 21, constrained 17 of 19; after: all passed"
