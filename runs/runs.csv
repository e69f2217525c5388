run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01a,2026-12-25,a429e1f with uncommitted slice RTL,synthesis,-267.0,-38501.1,,,,13990.6,27966
r01b,2026-12-25,8bf9d48 with uncommitted slice RTL,synthesis,-95.6,-51737.6,,,,13992.3,28069
r02,2026-12-25,8bf9d48,detailed placement,26.6,0.0,9.8,,,,32020
r03,2026-12-25,36b3b89,detailed placement,21.5,0.0,20.0,,,15114.6,32255
