run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synthesis-first,2026-12-22,b8c8d57,vrs_slice,synthesis,0.485,0.000,-0.760,,,800461.6,15110
synthesis-first,2026-12-22,b8c8d57,lualaba_vrs,synthesis,1.636,0.000,0.009,,,769323.4,43855
layout-first-slice,2026-12-22,b341e0a,vrs_slice,6_place,-0.036,-0.062,,,,840104,17796
layout-first-slice,2026-12-22,b341e0a,vrs_slice,7_cts,0.160,0.000,0.100,,,853233,18534
layout-first-slice,2026-12-22,b341e0a,vrs_slice,7_scan_clock,,,0.100,,,853233,18534
layout-first-slice,2026-12-22,b341e0a,vrs_slice,8_route,0.135,0.000,0.058,0,0,855063,18881
layout-first-slice,2026-12-22,b341e0a,vrs_slice,final,0.085,0.000,0.071,,0,855063,18881
layout-first-top,2026-12-22,b341e0a,lualaba_vrs,6_place,0.311,0.000,,,,936617,48933
layout-first-top,2026-12-22,b341e0a,lualaba_vrs,7_cts,0.562,0.000,0.050,,,968064,50680
layout-first-top,2026-12-22,b341e0a,lualaba_vrs,7_scan_clock,,,0.100,,,969383,50735
layout-first-top,2026-12-22,b341e0a,lualaba_vrs,8_route,0.484,0.000,0.057,6,0,983087,52830
layout-first-top,2026-12-22,b341e0a,lualaba_vrs,final,0.657,0.000,0.075,,0,983087,52830
signoff-first-slice (run 1; failed gatesim drc record),2026-12-22,11dcd88,vrs_slice,signoff,0.382,0.000,0.062,0,30,855063,18881
signoff-first-slice (run 2),2026-12-22,973a409,vrs_slice,signoff,0.279,0.000,0.057,0,0,854701,18701
signoff-first-slice (run 3),2026-12-23,75c2098,vrs_slice,signoff,0.279,0.000,0.057,0,0,854701,18701
layout-sram-gap,2026-12-22,5e1ce74,vrs_slice,6_place,-0.100,-0.197,,,,,
layout-sram-gap,2026-12-22,5e1ce74,vrs_slice,final,0.062,0.000,0.065,7,0,854701,
layout-sram-gap,2026-12-22,5e1ce74,lualaba_vrs,6_place,0.666,0.000,,,,,
layout-sram-gap,2026-12-22,5e1ce74,lualaba_vrs,final,0.653,0.000,0.117,3,0,984125,
signoff-first-top (run 1; failed structure and crossings; stopped),2026-12-23,973a409,lualaba_vrs,signoff,,,,,,,
signoff-first-top (run 2; failed equiv and rtl),2026-12-23,5e1ce74,lualaba_vrs,signoff,0.956,,0.054,,,,
signoff-first-top (run 3),2026-12-23,f148615,lualaba_vrs,signoff,0.956,0.000,0.054,0,0,984125,52921
flat-timing-final,2026-12-23,f148615,both,flat timing,0.379,0.000,0.045,,,,
layout-revision,2026-12-23,a7c0f0a,vrs_slice,6_place,-0.245,-1.584,,,,856771,18518
layout-revision,2026-12-23,a7c0f0a,vrs_slice,7_cts,0.088,0.000,0.100,,,869056,19245
layout-revision,2026-12-23,a7c0f0a,vrs_slice,8_route,0.092,0.000,0.037,1,0,876071,20170
layout-revision,2026-12-23,a7c0f0a,vrs_slice,final,0.082,0.000,0.096,,0,876071,20170
layout-revision (north band before scan reorder),2026-12-23,5e1a861,lualaba_vrs,8_route,0.593,0.000,0.075,250,0,,
layout-revision (alignment FIFOs in the east band; die 8.51 mm2),2026-12-23,cd153a7,lualaba_vrs,final,0.149,0.000,0.101,,0,,
layout-revision,2026-12-23,900cccb,lualaba_vrs,6_place,-0.507,-0.748,,,,1135812,59634
layout-revision,2026-12-23,900cccb,lualaba_vrs,7_cts,0.526,0.000,0.051,,,1172117,61094
layout-revision,2026-12-23,900cccb,lualaba_vrs,8_route,0.507,0.000,0.112,1,0,1212298,66298
layout-revision,2026-12-23,900cccb,lualaba_vrs,final,0.548,0.000,0.102,,0,1212298,66298
flat-timing-revision,2026-12-23,900cccb,both,flat timing,0.258,0.000,0.026,,,,
signoff-revision-slice (run 1; failed mutants record),2026-12-23,ac9b7d1,vrs_slice,signoff,0.372,0.000,0.097,0,0,1389515,20166
signoff-revision-slice (run 2),2026-12-23,c1401b0,vrs_slice,signoff,0.372,0.000,0.097,0,0,1389515,20166
signoff-revision-top (run 1; failed levels record),2026-12-23,8248335,lualaba_vrs,signoff,0.918,0.000,0.108,0,0,1211300,
signoff-revision-top (run 2),2026-12-23,08b3a59,lualaba_vrs,signoff,0.846,0.000,0.082,0,0,1212299,66298
release-1.0 (make signoff),2026-12-23,9e5af12,vrs_slice,signoff,0.372,0.000,0.097,0,0,1389515,20166
release-1.0 (make signoff),2026-12-23,9e5af12,lualaba_vrs,signoff,0.846,0.000,0.082,0,0,1212299,66298
release-1.0 (--release),2026-12-23,9e5af12,vrs_slice,signoff,0.372,0.000,0.097,0,0,1389515,20166
release-1.0 (--release),2026-12-23,9e5af12,lualaba_vrs,signoff,0.846,0.000,0.082,0,0,1212299,66298
layout-revision (run 1; stopped in cts: no read register behind bank 1),2026-12-23,a7c0f0a,vrs_slice,6_place,,,,,,,
layout-revision (north band and scan reorder on the old netlist),2026-12-23,c069462,lualaba_vrs,final,0.981,0.000,0.098,0,0,,
layout-revision (floorplan trial: banks fenced under their SRAMs; no record),2026-12-23,5e1a861,vrs_slice,6_place,-0.72,,,,,,
layout-revision (floorplan trial: uniform density; no record),2026-12-23,5e1a861,vrs_slice,6_place,-0.67,,,,,,
parasitics-corners (kit's min/nom/max rules; top failed global route),2026-12-23,bbc743d,lualaba_vrs,8_route,-5.970,-46.645,0.074,,,,
layout-revision (alignment FIFOs in the northeast),2026-12-23,ac9b7d1,lualaba_vrs,final,0.643,0.000,0.096,11,0,,
flat-timing-revision (run 1; failed shift hold at fast),2026-12-23,ac9b7d1,both,flat timing,0.258,0.000,-0.017,,,,
layout-revision (shift hold margin 0.15 ns),2026-12-23,8248335,lualaba_vrs,final,0.602,0.000,0.123,,0,,
equivalence-revision (run 1; top undecided with X free),2026-12-23,8248335,lualaba_vrs,equivalence,,,,,,,
equivalence-revision (run 2; top undecided after the pointer change),2026-12-23,07a9794,lualaba_vrs,equivalence,,,,,,,
equivalence-revision (run 3; both levels proved with X as don't care),2026-12-23,900cccb,both,equivalence,,,,,,,
bench-revision (top bench on the revised RTL; 8 of 10 runs passed),2026-12-23,a7c0f0a,lualaba_vrs,bench,,,,,,,
bench-revision (top function checks; passed),2026-12-23,fb313f0,lualaba_vrs,bench mutants,,,,,,,
bench-revision (slice through the top bench; failed mutants 24 of 30),2026-12-23,fb313f0,vrs_slice,bench mutants,,,,,,,
"bench-revision (slice's own bench; passed, mutants 27 of 30)",2026-12-23,c1401b0,vrs_slice,bench mutants,,,,,,,
model-revision (make model; 4 checks passed),2026-12-23,e215206,both,model,,,,,,,
"ci (passed, 19 steps, 24.5 min)",2026-12-23,7a4cfb1,both,ci,,,,,,,
release-1.0 (make handoff and view checks; passed),2026-12-23,9e5af12,both,handoff,,,,,,,
"ci (passed, 19 steps, 27 min)",2026-12-23,4111dac,both,ci,,,,,,,
"ci (passed, 19 steps, 38 min)",2026-12-23,04c6f0b,both,ci,,,,,,,
release-1.1-work (normalizer and sweep gated),2026-12-23,c0a58ca,lualaba_vrs,synthesis,,,,,,885238,47324
release-1.1-work (all units gated; one leaf level behind each gate),2026-12-23,fbb8aa3,lualaba_vrs,final,0.533,0.000,0.050,,,1146673,
release-1.1-work (scan chains kept by gate),2026-12-23,09c0dbb,lualaba_vrs,final,0.281,0.000,-0.006,,,1138096,
release-1.1-work (trial power before placement: 162.9 mW),2026-12-23,09c0dbb,lualaba_vrs,synthesis,,,,,,,
release-1.1-work (gate copies; shift hold margin 0.05 ns; flat shift hold at fast -0.112 ns),2026-12-23,3ea4747,lualaba_vrs,final,0.588,0.000,0.042,,,1133446,44965
release-1.1-work (shift hold margin 0.15 ns again),2026-12-23,eb2ca59,lualaba_vrs,final,0.446,0.000,0.053,,,1135614,44965
release-1.1-work (slice sign-off; layout as release 1.0),2026-12-23,3ea4747,vrs_slice,signoff,0.372,0.000,0.097,0,0,273470,15882
release-1.1-work (top sign-off; failed: lvs slack clocks levels goals record),2026-12-23,eb2ca59,lualaba_vrs,signoff,0.391,0.000,-0.124,0,,1135614,44961
release-1.1-work (slice sign-off on the GDS written again; own folder),2026-12-23,eb2ca59,vrs_slice,signoff,0.372,0.000,0.097,0,0,273470,15882
release-1.1-work (flat timing; shift hold at fast -0.156 ns),2026-12-23,eb2ca59,lualaba_vrs,flat,0.249,0.000,-0.156,,,,
release-1.1-work (outline held at 3464.16 x 2309.58 um; not signed off),2026-12-23,eb2ca59+outline,lualaba_vrs,final,0.381,0.000,0.052,,,1143541,
release-1.1-work (locked bench on the gated RTL; 20 of 20 passed; 18877 cycles),2026-12-23,4d23806,lualaba_vrs,bench,,,,,,,
release-1.1-work (proof against release 1.0; slice equivalent; top NOT-EQUIVALENT at the clock gates),2026-12-23,4d23806,both,equivalence,,,,,,,
release-1.1-work (proof against release 1.0 on the earlier RTL; top NOT-EQUIVALENT at the clock gates),2026-12-23,09c0dbb,lualaba_vrs,equivalence,,,,,,,
release-1.1-work (port traces against release 1.0; 12 runs the same in every cycle),2026-12-23,4d23806,lualaba_vrs,trace,,,,,,,
release-1.1-work (power breakdown of release 1.0's report; totals within 0.00%),2026-12-23,9e5af12,lualaba_vrs,power,,,,,,,
release-1.1-work (clock-gate duty: 181 gates and 6737 flip-flops),2026-12-23,4d23806,lualaba_vrs,clock-gates,,,,,,,
release-1.1-work (shift hold margin 0.05 ns trial on the release 1.0 netlist; 136 shift hold buffers; flat shift hold at fast +0.058 ns),2026-12-23,8ecf418,lualaba_vrs,final,,,0.058,,,,
release-1.1-work (one leaf level behind each gate; trial on the release 1.0 netlist; lead 0.43 to 0.48 ns at slow),2026-12-23,8ecf418,lualaba_vrs,cts,0.492,0.000,0.050,,,,
release-1.1-closure (sign-off of the top; SIGNOFF PASS lualaba_vrs: 30 passed; recorded),2026-12-23,b29ccef,lualaba_vrs,signoff,0.615,,0.126,,0,1137800,
release-1.1-closure (sign-off of the top; pins held at release 1.0's places; lane 3 insertion 2.887 ns in the clock report),2026-12-23,02495b9,lualaba_vrs,signoff,0.694,,0.139,,0,1139031,
release-1.1 (make signoff in a clean clone; SIGNOFF PASS vrs_slice: 30 passed),2026-12-23,96e2ae6,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1 (make signoff in a clean clone; SIGNOFF FAIL lualaba_vrs: 30 passed; failed: record),2026-12-23,96e2ae6,lualaba_vrs,signoff,0.520,,0.131,,0,1132730,56265
release-1.1 (--record; SIGNOFF PASS lualaba_vrs: 30 passed),2026-12-23,96e2ae6,lualaba_vrs,signoff,0.520,,0.131,,0,1132730,56265
release-1.1 (--release; SIGNOFF PASS vrs_slice: 30 passed),2026-12-23,96e2ae6,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1 (--release; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-23,96e2ae6,lualaba_vrs,signoff,0.520,,0.131,,0,1132730,56265
release-1.1 (flat timing; func slow setup +0.258 ns; hold +0.086 ns at fast in both modes),2026-12-23,96e2ae6,lualaba_vrs,flat,0.258,,0.086,,,,
release-1.1 (hand-off checks in the clean clone with 209504b's arrival script; 20 read-backs within 1.6 ps; every bad case rejected),2026-12-23,209504b,lualaba_vrs,handoff,,,,,,,
release-1.1-closure (sign-off --only clocks on the layout of 520f804; slew 357.44 ps at scan_lockup_6_28/GATE_N; 24 pins over),2026-12-23,8fb8fc0,lualaba_vrs,clocks,,,,,,,
release-1.1-closure (layout with the ECO stage; shift ECO 1290 cells at margin 0.1 after a 2694-cell trial at 0.15),2026-12-23,84595b7,lualaba_vrs,final,0.537,0.000,0.144,,0,,
release-1.1-closure (sign-off --only clocks and slack; slack passed; one clock pin at 150.23 ps),2026-12-23,84595b7,lualaba_vrs,clocks,0.528,,0.133,,,,
release-1.1-closure (sign-off of the top; FAIL electrical: u_unpack.u_group_gate GCLK fanout 11),2026-12-23,84595b7,lualaba_vrs,signoff,0.475,,0.133,,0,1154500,
release-1.1-closure (project checks on the layout of b29ccef; Gray bus lane 2 spread 0.932 ns FAIL),2026-12-23,b29ccef,lualaba_vrs,gray,,,,,,,
release-1.1-closure (sign-off of the layout with 20 small Gray delay cells; stopped by hand when the cells were changed),2026-12-23,07b4341,lualaba_vrs,signoff,,,,,,,
release-1.1-closure (sign-off with held Gray cells; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-23,07b4341,lualaba_vrs,signoff,0.612,,0.132,,0,1138200,
release-1.1-closure (pins held; clock report lane 3 insertion 2.887 ns FAIL; lane mux move 2.773 ns; stray-register fix 1.870 ns),2026-12-23,02495b9,lualaba_vrs,clocks,,,,,,,
release-1.1-closure (equivalence trials of the top against release 1.0; differences without the clear-edge setting; no answer with it after 722 to 1830 s),2026-12-23,4d23806,lualaba_vrs,equiv,,,,,,,
"release-1.1-closure (clean make signoff of 924af43, 07b4341 and 02495b9; each stopped by hand when a check failed in the working checkout (Gray spread, pin places, lane 3 insertion))",2026-12-23,02495b9,lualaba_vrs,signoff,,,,,,,
release-1.1 (.ci/run by hand in a clean clone with an empty HOME; 23 passed 0 failed; 41 minutes),2026-12-23,924af43,lualaba_vrs,ci,,,,,,,
release-1.1 (hand-off checks in the clean clone; check-netlists FAIL in shift at typ and fast by 10.2 to 11 ps),2026-12-23,96e2ae6,lualaba_vrs,handoff,,,,,,,
release-1.1 (hand-off checks with the nearest-late-arrival script; check-netlists FAIL up to 18 ps at slow and typ),2026-12-23,b03f025,lualaba_vrs,handoff,,,,,,,
release-1.1-final (make signoff in a clean clone; SIGNOFF PASS vrs_slice: 30 passed),2026-12-23,580f4a1,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1-final (make signoff in a clean clone; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-23,580f4a1,lualaba_vrs,signoff,0.520,,0.131,,0,1132730,56265
release-1.1-final (--release; SIGNOFF PASS vrs_slice: 30 passed),2026-12-23,580f4a1,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1-final (--release; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-23,580f4a1,lualaba_vrs,signoff,0.520,,0.131,,0,1132730,56265
release-1.1-final (flat timing; func slow setup +0.258 ns; hold +0.086 ns at fast in both modes),2026-12-23,580f4a1,lualaba_vrs,flat,0.258,,0.086,,,,
release-1.1-final (hand-off checks; 20 read-backs within 1.6 ps; every bad case rejected),2026-12-23,580f4a1,lualaba_vrs,handoff,,,,,,,
"release-1.1-r2 (top layout with two leaves a gate, uncommitted on 9f6fbfd; sign-off FAIL on clocks (slew 256.75 ps behind one copy) and record)",2026-12-24,9f6fbfd,lualaba_vrs,signoff,0.775,,0.138,,,1144200,
release-1.1-r2 (direct drive within 100 um; --only clocks slack electrical power PASS 165.85 mW),2026-12-24,8d6271e,lualaba_vrs,signoff,0.581,,0.143,,,,
release-1.1-r2 (--record; SIGNOFF PASS lualaba_vrs: 30 passed),2026-12-24,8d6271e,lualaba_vrs,signoff,0.581,,0.143,,0,1144992,56682
release-1.1-r2 (top own netlist proof against the RTL directly; exit 2 after 747 s),2026-12-24,8d6271e,lualaba_vrs,equiv,,,,,,,
release-1.1-r2 (make signoff in a clean clone; SIGNOFF PASS vrs_slice: 30 passed),2026-12-24,b56a0cb,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1-r2 (make signoff in a clean clone; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-24,b56a0cb,lualaba_vrs,signoff,0.581,,0.143,,0,1144992,56682
release-1.1-r2 (--release; SIGNOFF PASS vrs_slice: 30 passed),2026-12-24,b56a0cb,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.1-r2 (--release; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-24,b56a0cb,lualaba_vrs,signoff,0.581,,0.143,,0,1144992,56682
release-1.1-r2 (flat timing; func slow setup +0.258 ns; hold +0.086 ns at fast in both modes),2026-12-24,b56a0cb,lualaba_vrs,flat,0.258,,0.086,,,,
release-1.1-r2 (hand-off checks; 20 read-backs within 3.2 ps; every bad case rejected),2026-12-24,b56a0cb,lualaba_vrs,handoff,,,,,,,
release-1.1-r2 (.ci/run by hand in a clean clone with an empty HOME; 25 passed 0 failed),2026-12-24,b56a0cb,lualaba_vrs,ci,,,,,,,
release-1.1-final (.ci/run by hand in a clean clone with an empty HOME; 25 passed 0 failed),2026-12-23,9f6fbfd,lualaba_vrs,ci,,,,,,,
"release-1.1-r2 (top own-netlist proof trials by hand: a register-by-register proof against the RTL refused by the checker (exit 4), since the RTL's unknown FIFO reads need free registers; a 2,700 s budget stopped by hand after about 7 minutes, once the two-step proof had passed; netlist against its copies-merged form and that form against the RTL, exit 0 each)",2026-12-24,8d6271e,lualaba_vrs,equiv,,,,,,,
"release-1.1-r2 (equiv-slice, equiv-top, equiv-bad, equiv-copies-bad after the equivalence script's refactor; all as expected)",2026-12-24,1587ca8,both,equiv,,,,,,,
"release-1.1-r2 (repair-cell report after its units fix, on the DEF of b56a0cb's layout; counts unchanged)",2026-12-24,e6106e8,lualaba_vrs,report,,,,,,,
"release-1.1-r2 (.ci/run by hand in a clean clone with an empty HOME; 25 passed 0 failed; 1,640 s)",2026-12-24,1e270d3,lualaba_vrs,ci,,,,,,,
hold-correlation (released layout of b56a0cb; flow over sign-off hold by at most 0.116 ns at fast; ECO margins 0.12 ns),2026-12-24,82d2825,lualaba_vrs,hold,,,0.133,,,,
hold-correlation (earlier layout of 580f4a1; flow over sign-off hold by at most 0.109 ns at fast),2026-12-24,f461296,lualaba_vrs,hold,,,0.131,,,,
release-1.2-work (first ECO; flow setup on the sine path +0.094 ns; leaf nets named as their buffers),2026-12-24,36d8409,lualaba_vrs_eco,eco,0.094,0.000,0.133,,0,,
release-1.2-work (first ECO with leaf nets renamed; sign-off slack PASS +0.084 ns on the sine path; flat timing func slow -0.233 ns),2026-12-24,514b830,lualaba_vrs_eco,flat,-0.233,,0.086,,,,
"release-1.2-work (trial ECO with setup repair to 0.65 ns at placement only, working tree on 514b830; sine path +0.099 ns routed)",2026-12-24,514b830,lualaba_vrs_eco,eco,0.099,0.000,0.133,,0,,
release-1.2-work (ECO with the routed repair to 0.4 ns; flow setup +0.259 ns; flat timing func slow +0.107 ns),2026-12-24,d25a0b1,lualaba_vrs_eco,flat,0.107,,0.086,,,,
release-1.2-work (--record; lvs and levels failed since the slice's own run was in progress; 29 passed),2026-12-24,26c5ce7,lualaba_vrs_eco,signoff,0.476,,0.143,,0,1148611,
release-1.2-work (--only levels power --record; 166.15 mW with the slices),2026-12-24,26c5ce7,lualaba_vrs_eco,signoff,,,,,,,
release-1.2-work (--only lvs levels after the slice's own run; PASS),2026-12-24,26c5ce7,lualaba_vrs_eco,signoff,,,,,,,
"release-1.2 (.ci/run by hand in a clean clone with an empty HOME; 34 passed, 1 failed: the hand-off ran before the ECO's views; 2,281 s)",2026-12-24,26c5ce7,lualaba_vrs_eco,ci,,,,,,,
release-1.2 (make signoff in a clean clone; SIGNOFF PASS vrs_slice: 30 passed),2026-12-24,208e0ea,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.2 (make signoff in a clean clone; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-24,208e0ea,lualaba_vrs,signoff,0.581,,0.143,,0,1144992,56682
"release-1.2 (make signoff in a clean clone; SIGNOFF PASS lualaba_vrs_eco: 32 passed; frozen: 1,564 added, 1,265 removed, 0 moved, 3,498 nets rerouted)",2026-12-24,208e0ea,lualaba_vrs_eco,signoff,0.476,,0.143,,0,1148611,
release-1.2 (--release; SIGNOFF PASS vrs_slice: 30 passed),2026-12-24,208e0ea,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.2 (--release; SIGNOFF PASS lualaba_vrs: 31 passed),2026-12-24,208e0ea,lualaba_vrs,signoff,0.581,,0.143,,0,1144992,56682
release-1.2 (--release; SIGNOFF PASS lualaba_vrs_eco: 32 passed),2026-12-24,208e0ea,lualaba_vrs_eco,signoff,0.476,,0.143,,0,1148611,
release-1.2 (ECO flat timing; func slow setup +0.107 ns; hold +0.086 ns at fast in both modes),2026-12-24,208e0ea,lualaba_vrs_eco,flat,0.107,,0.086,,,,
release-1.2 (hand-off from the ECO; 33 views; read-backs within 3.3 ps; every bad case rejected),2026-12-24,208e0ea,lualaba_vrs_eco,handoff,,,,,,,
release-1.2 (.ci/run by hand in a clean clone with an empty HOME; 35 passed 0 failed; 1932 s),2026-12-24,59b0939,lualaba_vrs_eco,ci,,,,,,,
release-1.2 (.ci/run by hand in a clean clone with an empty HOME; 36 passed 0 failed; 1839 s),2026-12-24,0afbf77,lualaba_vrs_eco,ci,,,,,,,
release-1.2 (hold correlation on the ECO's layout of the release run; largest 0.116 ns at fast; margins 0.12 ns confirmed),2026-12-24,90db60a,lualaba_vrs_eco,hold,,,0.133,,,,
"release-1.2-work (form of the lookup: synthesis at slow with ideal clocks, path to sine_reg 4.863 ns with the add against 4.377 ns in release 1.1, whose routed path has +1.095 ns; the add kept in the cycle)",2026-12-24,87122af,lualaba_vrs_eco,synthesis,2.469,,,,,,44804
"release-1.2-work (release 1.1's layout rebuilt by date by a check target's prerequisite, then finished with make layout layout-views; every DEF byte for byte as the signed-off build of b56a0cb)",2026-12-24,1403534,lualaba_vrs,layout,,,,,,,
"release-1.2-work (cone count confirmed: offset tied low equal to release 1.1, tied high exactly the 26 changed registers differ; eco-cones-bad rejected)",2026-12-24,9b9f10f,lualaba_vrs_eco,cones,,,,,,,1401
"release-1.2-work (first make eco-layout with hold margins 0.11 ns; flow setup +0.094 ns; 1,542 added, 1,265 removed, 0 moved)",2026-12-24,9b9f10f,lualaba_vrs_eco,eco,0.094,0.000,0.133,,0,,
"release-1.2-work (patched bench: lock,design,bench PASS, 12 runs, 512.16 Mpixel/s; mutants 27 of 30 and 18 of 20; coverage 99.76%)",2026-12-24,3d4076b,lualaba_vrs_eco,bench,,,,,,,
"release-1.2-work (trace-eco: 12 runs of the locked bench equal to release 1.1 in every cycle; trace-eco-bad rejected)",2026-12-24,6c2c90d,lualaba_vrs_eco,trace,,,,,,,
"release-1.2-work (proof of the patched RTL against release 1.1 with writes to 0x74 as reads: exit 2 after 782 s, 1,776 points undecided; bad copy rejected, exit 1)",2026-12-24,0f2503d,lualaba_vrs_eco,equiv,,,,,,,
"release-1.2-work (equiv-eco on the routed ECO: exit 0 in 15 s; equiv-eco-bad exit 1 naming u_sweep.phase_offset)",2026-12-24,c9ad758,lualaba_vrs_eco,equiv,,,,,,,
"release-1.2-work (frozen trials: start at release 1.1's pre-fill and final DEF alike, fill counted neither added nor removed; on a copy of the first ECO with its leaf nets renamed PASS, 1,542 added, 1,265 removed, 3,452 nets rerouted)",2026-12-24,9126a44,lualaba_vrs_eco,signoff,,,,,,,
"release-1.2-work (first whole sign-off of the ECO: slack, frozen, equiv, bench, gatesim, power PASS, sine path +0.084 ns; lvs ERROR, the slice's GDS had been streamed again since its own run; stopped by hand in DRC once flat timing had failed)",2026-12-24,514b830,lualaba_vrs_eco,signoff,0.084,,0.143,,,,
"release-1.2-work (the slice's own sign-off again on its streamed-again GDS; SIGNOFF PASS vrs_slice: 30 passed)",2026-12-24,d25a0b1,vrs_slice,signoff,0.372,,0.097,,0,273470,20166
release-1.2 (.ci/run by hand in a clean clone with an empty HOME after the review mends; 36 passed 0 failed; 1705 s),2026-12-24,3e900b3,lualaba_vrs_eco,ci,,,,,,,
fold-baseline (the folded RTL through release 1.1's layout scripts; not signed off),2026-12-24,5349406,vrs_slice,final,0.082,0.000,0.096,,0,,
fold-baseline (the folded RTL through release 1.1's layout scripts; not signed off),2026-12-24,5349406,lualaba_vrs,final,0.435,0.000,0.141,,0,,
ties-local-1 (local tie cells held against repair; placement setup -3.985 ns at the top; not signed off; switched off after),2026-12-24,2f8d6c8,vrs_slice,final,0.096,0.000,0.071,,0,,
ties-local-1 (local tie cells held against repair; placement setup -3.985 ns at the top; not signed off; switched off after),2026-12-24,2f8d6c8,lualaba_vrs,final,0.583,0.000,0.141,,0,,
release-1.3-work (.ci/run by hand in a clean clone with an empty HOME; 25 passed 0 failed; about 2990 s with two layouts and a second CI run sharing the machine),2026-12-24,5349406,both,ci,,,,,,,
v1.2-from-tag (a clone at v1.2 with build/ empty; make layout layout-views eco-layout eco-layout-views; layout only; eight stray tie cells and the tie-high tree seen in release 1.1's routed top),2026-12-24,d14e97d,lualaba_vrs,final,,,,,,,
ties-local-0 (local tie cells made after the timing-driven placement; the placer had already buffered the slice's constant nets; read at placement and not used),2026-12-24,2f8d6c8,vrs_slice,place,,,,,,,
ties-local-1 (first pass stopped in the top's routing stage: an antenna diode could not join a held net; mended in the routing stage),2026-12-24,2f8d6c8,lualaba_vrs,route,,,,,,,
spares-1 (local ties after the timing-driven placement; spare groups; hold margin 0.12 ns; flow's reports; sign-off stopped at the netlist: tie nets named as their cells),2026-12-24,eb67edf,vrs_slice,final,0.083,0.000,0.146,,0,272605,
spares-1,2026-12-24,eb67edf,lualaba_vrs,final,0.625,0.000,0.148,,0,1164222,
spares-2 (tie nets renamed; ties within 100 um; slice SIGNOFF PASS 30 passed),2026-12-24,edd270c,vrs_slice,final,0.121,0.000,0.152,,0,274223,
spares-2 (top sign-off failed: LVS run before the slice was signed off; capacitance 333 fF on a scan-in port buffer; four functional cells in the channels found by the new floorplan check),2026-12-24,edd270c,lualaba_vrs,final,0.268,0.000,0.150,,0,1165055,
gate-lead-1 (gate_leaves 1 on edd270c; lead median 0.346 ns at slow; not kept: top cell area over its goal),2026-12-24,edd270c,lualaba_vrs,final,0.608,0.000,0.139,,0,1179404,
spares-3 (groups legalized into free sites; the release layout; flow's reports),2026-12-24,3e46aca,vrs_slice,final,0.082,0.000,0.154,,0,270353,
spares-3,2026-12-24,3e46aca,lualaba_vrs,final,0.476,0.000,0.139,,0,1161454,
release-1.3-r1 (make signoff in a clean clone; SIGNOFF PASS vrs_slice 30 passed; top SIGNOFF FAIL on record alone: wire length and excepted endpoints moved from release 1.1's record),2026-12-24,84f4cb9,both,signoff,0.602,,0.153,,0,1161454,
record-top (--only routing exceptions --record on release-1.3-r1's build),2026-12-24,84f4cb9,lualaba_vrs,signoff,,,,,0,,
release-1.3-r2 (make signoff in a clean clone; stopped before its own checks: the flat timing check could not run on the spare groups' open outputs),2026-12-24,905acf4,both,signoff,,,,,,,
release-1.3 (make signoff in a clean clone in 76 minutes; SIGNOFF PASS vrs_slice 30 passed),2026-12-24,60884a9,vrs_slice,signoff,0.268,,0.154,,0,270353,19695
release-1.3 (SIGNOFF PASS lualaba_vrs 31 passed; own checks passed; release bars passed at both levels; hand-off and its checks passed),2026-12-24,60884a9,lualaba_vrs,signoff,0.602,,0.153,,0,1161454,58370
ci-1.3 (.ci/run by hand in a clean clone with no HOME; 27 passed 0 failed; 3380 s; the first step shared the machine with the release run),2026-12-24,e447b34,both,ci,,,,,,,
release-1.3-r1-checks (make checks on release-1.3-r1's build: flat timing could not run on the spare groups' 1176 open outputs; after the mend flat timing and every other own check and bad case passed),2026-12-24,84f4cb9,lualaba_vrs,checks,0.325,,0.111,,,,
gate-lead-1-power (sign-off --only power on gate-lead-1: top's own 57.43 mW of which clock tree 16.27 mW; not a sign-off),2026-12-24,edd270c,lualaba_vrs,power,,,,,,,
release-1.3-bars (signoff run --release at both levels in the clone of release-1.3: SIGNOFF PASS vrs_slice 30 passed and lualaba_vrs 31 passed),2026-12-24,60884a9,both,release,0.602,,0.153,,0,,
release-1.3-handoff (make handoff handoff-checks handoff-checks-bad spare-map repair-cells layout-check in the clone of release-1.3: passed),2026-12-24,60884a9,both,handoff,,,,,,,
ci-15 (.ci/run by hand in a clean clone with no HOME; CI in lanes with the testbench lane on 8 cores; 28 passed 0 failed; 1468 s; the testbench lane ended last and the others by 915 s),2026-12-24,a880663,both,ci,,,,,,,
ci-16 (.ci/run by hand in a clean clone with no HOME; the slice's testbench in a lane of its own; 27 passed 1 failed in 1476 s; equiv-copies-bad failed: the prover's search took 440 s on the oversubscribed machine and its diagnosis did not name the changed copy),2026-12-24,3945a2b,both,ci,,,,,,,
ci-16-copies (make equiv-copies-bad alone in the clone of ci-16 on a quiet machine: passed; the search took 183 s and the diagnosis named the changed copy),2026-12-24,3945a2b,lualaba_vrs,equivalence,,,,,,,
ci-17 (.ci/run by hand in a clean clone with no HOME; testbench lane on 10 cores and equivalence lane at normal priority with the other lanes at niceness 10; 28 passed 0 failed; 968 s),2026-12-24,9655287,both,ci,,,,,,,
ci-18 (.ci/run by hand in a clean clone with no HOME; the lanes of ci-17; 28 passed 0 failed; 967 s; the gate-copy bad case named the copy),2026-12-25,a6a47d9,both,ci,,,,,,,
checks-bad-18 (make -j2 checks-bad in the clone of ci-18 with scan-trace-bad and flat-timing-parasitics-bad added: passed; flat timing refused 200 of 137253 driver pins without parasitics and the tracer counted 1494 of 1495 scan flip-flops on the chains),2026-12-25,5d5f423,both,checks,,,,,,,
repair-cells-bad-18 (make repair-cells repair-cells-bad on the build of ci-18 with --no-diode-only-ties and the stray-tie case: passed; the report failed on tie_stray_bad as it must),2026-12-25,898736b,both,checks,,,,,,,
ci-19 (.ci/run by hand in a clean clone with no HOME; with scan-trace-bad and flat-timing-parasitics-bad; 28 passed 0 failed; 1168 s; every step slower from the layout on (layout 352 s against 268 to 284); only the repair-cell report and its bad cases ran beside it for about a minute),2026-12-25,d1ce26a,both,ci,,,,,,,
ci-20 (.ci/run by hand in a clean clone with no HOME; with the repair-cell report failing on a tie that drives only diodes; 28 passed 0 failed; 965 s; the gate copy named),2026-12-25,ef38b46,both,ci,,,,,,,
fourstate-netlist-20 (make fourstate-netlist fourstate-netlist-bad on the build of ci-20: the routed top with its routed slices 2333 core cycles none with an unknown output; the bad case with the read pointer out of reset rejected),2026-12-25,ff52479,lualaba_vrs,checks,,,,,,,
ci-21 (.ci/run by hand in a clean clone with no HOME; with the four-state run on the routed top and its bad case in the checks lane; 28 passed 0 failed; 956 s),2026-12-25,89b5a5d,both,ci,,,,,,,
ci-22 (.ci/run by hand in a clean clone with no HOME; a lane that dies counted as failed; 28 passed 0 failed; 990 s),2026-12-25,98c0040,both,ci,,,,,,,
release-1.4-early (layout and sign-off of the mended RTL in a clone of its own; the slice passed with 30 checks),2026-12-25,c2ca911,vrs_slice,signoff,0.268,0.000,0.154,,0,270352.9,19695
release-1.4-early (the top failed only its bench pending row and its record: cell area 2.05% and excepted endpoints 478 to 480 from release 1.1's figures; renewed with --record on placement and exceptions),2026-12-25,c2ca911,lualaba_vrs,signoff,0.519,0.000,0.143,,0,1168468.2,59047
bench-3 (the top's bench with the four new tests on release 1.3's RTL: flush_torn flush_popped marker_code and reset_invert fail and every other test passes),2026-12-25,6540946,lualaba_vrs,bench,,,,,,,
bench-m3 (the same bench on the mended RTL: every run passes),2026-12-25,c2ca911,lualaba_vrs,bench,,,,,,,
fn1 (bench coverage and mutants of the top on the mended RTL: 27 of 30 and 17 of 20 caught; survivor 104 lane 0's inversion),2026-12-25,0c593ea,lualaba_vrs,mutants,,,,,,,
mut104 (mutant 104 in one form applied by hand to lane 0: marker_code fails),2026-12-25,ae2ba9d,lualaba_vrs,bench,,,,,,,
mut104b (mutant 104 as sign-off draws it applied by hand to lane 0: reset_invert fails),2026-12-25,deee3e1,lualaba_vrs,bench,,,,,,,
fn3 (the full bench with reset_invert on lanes 0 and 1: every run passes),2026-12-25,deee3e1,lualaba_vrs,bench,,,,,,,
release-1.4 (make signoff in a clean clone: SIGNOFF PASS vrs_slice 30 passed; release bars passed),2026-12-25,f36e557,vrs_slice,signoff,0.268,0.000,0.154,,0,270352.9,19695
release-1.4 (make signoff in a clean clone: SIGNOFF PASS lualaba_vrs 31 passed; flat func +0.248 / +0.140 ns; release bars passed on deee3e1 with 27 of 30 and 18 of 20 mutants caught),2026-12-25,f36e557,lualaba_vrs,signoff,0.519,0.000,0.143,,0,1168468.2,59047
release-1.4-handoff (make handoff handoff-checks in the release clone: the shift typ port slacks 17.5 ps off; after 309abb2 all 20 read-backs within 0.5 ps and every bad case rejected),2026-12-25,309abb2,both,handoff,,,,,,,
scan-enable (make scan-enable on the release layout: scan_en settled 9.008 ns after a scan_clk edge at the slow corner with setup),2026-12-25,f36e557,lualaba_vrs,checks,,,,,,,
ci-23 (.ci/run by hand in a clean clone with no HOME on release 1.4; 28 passed 0 failed; 1062 s; routed DEFs equal the release run's),2026-12-25,53cb1cc,both,ci,,,,,,,
bench-mended-1 (the top's bench before the new tests on the mended RTL: all 12 runs pass; only the pending row's item fails since nothing failed under it),2026-12-25,c2ca911,lualaba_vrs,bench,,,,,,,
bench-0 (the top's bench before the new tests on release 1.3's RTL: all 12 runs pass in 43.3 s; the pending row's item fails since nothing failed under it),2026-12-25,6540946,lualaba_vrs,bench,,,,,,,
bench-1 (first run of the four new tests on release 1.3's RTL: the four runs that hold them fail in them),2026-12-25,6540946,lualaba_vrs,bench,,,,,,,
bench-p2 (the bench at PIXELS_PER_CYCLE 2 in a copy outside the repository on release 1.3's RTL: 12 runs fail; the existing tests send at the full lane rate),2026-12-25,6540946,lualaba_vrs,bench,,,,,,,
bench-p2m (the same at P 2 on the mended RTL: 11 runs fail and saturate with flush_popped passes; the four new tests alone fail on release 1.3 and pass on the mended RTL),2026-12-25,c2ca911,lualaba_vrs,bench,,,,,,,
tb-scratch (scratch copies of the bench: each flush_popped write time and each marker_code form alone on both RTLs; six to ten seeds of each new test; a probe of the marker pop latency; not kept),2026-12-25,c2ca911,lualaba_vrs,bench,,,,,,,
fn2 (the full bench after marker_code inverts lane 0: every run passes),2026-12-25,ae2ba9d,lualaba_vrs,bench,,,,,,,
scan-enable-early (make scan-enable on the early layout: 9.008 ns; with the slice's slow parasitics removed it failed as it must),2026-12-25,c2ca911,lualaba_vrs,checks,,,,,,,
release-1.4-bars-stopped (the top's release bars on f36e557 stopped by hand before a verdict once its make signoff counterpart had kept mutant 104),2026-12-25,f36e557,lualaba_vrs,signoff,,,,,,,
bench-m1 (the top's bench on a first form of the scheduler mend with the flush places counted from the oldest line; not kept: all 12 runs pass; only the pending row's item fails since nothing failed under it),2026-12-25,55611d2,lualaba_vrs,bench,,,,,,,
synth-area (synthesis of the top at 4 threads: release 1.4's RTL 867165.3 um2; the first form 868983.4 with the weight unit 1673 um2 larger; the kept form 867725.5 with the weight unit 1079 um2 larger),2026-12-25,21909d7,lualaba_vrs,synthesis,,,,,,867725.5,45031
bench-m2 (the top's bench on the kept mend before the new tests: all 12 runs pass; only the pending row's item fails),2026-12-25,21909d7,lualaba_vrs,bench,,,,,,,
release-1.5-early (the mended top laid out from synthesis in the working build; the flow's final timing after the routed ECO),2026-12-25,21909d7,lualaba_vrs,final,0.624,0.000,0.150,,,1165726.6,58402
top-pre (full sign-off of the top on the early layout before the new tests: failed only bench with nothing under its pending row; lvs and levels with the slice not signed off in that build; record with excepted endpoints 478 against 480 and power without the slices),2026-12-25,21909d7,lualaba_vrs,signoff,0.658,0.000,0.148,,0,1165726.6,58402
rec1 (signoff run --only exceptions --record on the early layout: 14 exceptions and 478 excepted endpoints written to the record),2026-12-25,21909d7,lualaba_vrs,signoff,,,,,,,
tb30-old (the top's bench with flush_dropped and flush_again on release 1.4's RTL: exactly the two runs that hold them fail in them; seeds 1 to 12 and P 2 copies fail too),2026-12-25,55611d2,lualaba_vrs,bench,,,,,,,
tb30-new (the same bench on the mended scheduler: all 12 runs pass; seeds 1 to 12 and P 2 copies of the new tests pass),2026-12-25,21909d7,lualaba_vrs,bench,,,,,,,
release-1.5-stopped (make signoff in a clean clone of e17df4d stopped by hand at the top's timing views once top-pre showed that its record would fail),2026-12-25,e17df4d,both,signoff,,,,,,,
release-1.5-bars-early (the release bars of both levels in the working build: SIGNOFF PASS vrs_slice 30 passed and lualaba_vrs 31 passed; 27 of 30 and 18 of 20 top mutants caught; DEFs equal to the release run's),2026-12-25,8cb934b,both,signoff,,,,,,,
release-1.5 (make signoff in a clean clone in 78 minutes: SIGNOFF PASS vrs_slice 30 passed),2026-12-25,8cb934b,vrs_slice,signoff,0.268,0.000,0.154,,0,270352.9,19695
release-1.5 (make signoff in a clean clone: SIGNOFF PASS lualaba_vrs 31 passed; flat func +0.325 / +0.144 ns and shift hold +0.101 ns),2026-12-25,8cb934b,lualaba_vrs,signoff,0.658,0.000,0.148,,0,1165726.6,58402
release-1.5-handoff-early (make layout-views and then make handoff handoff-checks handoff-checks-bad spare-map repair-cells layout-check scan-enable in the working build: all passed; the first attempt without the layout views stopped at the Gray bus report),2026-12-25,8cb934b,both,handoff,,,,,,,
release-1.5-bars (the release bars in the release clone: SIGNOFF PASS vrs_slice 30 passed and lualaba_vrs 31 passed; 27 of 30 and 18 of 20 top mutants caught; the top's bench 30.3 s),2026-12-25,8cb934b,both,signoff,,,,,,,
release-1.5-handoff (make handoff handoff-checks handoff-checks-bad spare-map repair-cells layout-check scan-enable layout-pictures in the release clone: all passed; 20 read-backs within 0.5 ps; scan_en settled 10.521 ns at slow),2026-12-25,8cb934b,both,handoff,,,,,,,
ci-24 (.ci/run by hand in a clean clone with no HOME on release 1.5; 28 passed 0 failed; 1316 s; routed DEFs equal the release run's),2026-12-25,4e56286,both,ci,,,,,,,
slice-1.5-early (make layout-slice in the working build at the start of this release: the unchanged slice laid out again; its DEF and netlist equal the release run's),2026-12-25,55611d2,vrs_slice,final,,,,,,,
place1 (signoff run --only placement on the early top layout: cell area 1165726.6 um2 against the goal of 1170000),2026-12-25,21909d7,lualaba_vrs,placement,,,,,,1165726.6,58402
