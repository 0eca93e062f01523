run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
trial-synth,cceeaaf,placement,-0.555,-13.03,-0.674,n/a,n/a,1104285,core 1678 x 1118 um; 58.8% utilization; worst path through the NLMS step rounding
outline-53,cceeaaf,placement,-0.894,-20.6,n/a,n/a,n/a,1106000,trial outline 1797.39 x 1198.26 um; 52.8% utilization
place-1,13308ff,placement,-0.255,-1.414,-0.701,n/a,n/a,1106606,slow corner; hold with ideal clocks; 53,602 placed standard cells
