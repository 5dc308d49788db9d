run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synthesis-first,2026-12-22,b8c8d57,vrs_slice,synthesis,0.485,0.000,-0.760,,,800461.6,15110
synthesis-first,2026-12-22,b8c8d57,lualaba_vrs,synthesis,1.636,0.000,0.009,,,769323.4,43855
