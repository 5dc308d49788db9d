name,figure,value
lualaba_vrs,bench_cycles,18877
lualaba_vrs,bench_mpixel_per_s,512.16
lualaba_vrs,cell_area_um2,1.16847e+06
lualaba_vrs,core_area_um2,7.95247e+06
lualaba_vrs,die_area_um2,8.00075e+06
lualaba_vrs,excepted_endpoints,478
lualaba_vrs,exceptions,14
lualaba_vrs,hold_slack_ns,0.143109
lualaba_vrs,max_delays_ns,3.5
lualaba_vrs,period_ns,7.81
lualaba_vrs,power_mw,165.852
lualaba_vrs,setup_slack_ns,0.581048
lualaba_vrs,synth_cells,44961
lualaba_vrs,timed_endpoints,65477
lualaba_vrs,wire_length_um,3.57621e+06
lualaba_vrs_eco,bench_cycles,18877
lualaba_vrs_eco,bench_mpixel_per_s,512.16
lualaba_vrs_eco,cell_area_um2,1.14861e+06
lualaba_vrs_eco,core_area_um2,7.95247e+06
lualaba_vrs_eco,die_area_um2,8.00075e+06
lualaba_vrs_eco,excepted_endpoints,484
lualaba_vrs_eco,exceptions,14
lualaba_vrs_eco,hold_slack_ns,0.143109
lualaba_vrs_eco,max_delays_ns,3.5
lualaba_vrs_eco,period_ns,7.81
lualaba_vrs_eco,power_mw,166.147
lualaba_vrs_eco,setup_slack_ns,0.476452
lualaba_vrs_eco,synth_cells,44800
lualaba_vrs_eco,timed_endpoints,65540
lualaba_vrs_eco,wire_length_um,3.55078e+06
vrs_slice,bench_cycles,37691
vrs_slice,cell_area_um2,273470
vrs_slice,core_area_um2,1.36362e+06
vrs_slice,die_area_um2,1.38951e+06
vrs_slice,excepted_endpoints,0
vrs_slice,exceptions,2
vrs_slice,hold_slack_ns,0.097137
vrs_slice,period_ns,7.81
vrs_slice,power_mw,27.7411
vrs_slice,setup_slack_ns,0.372323
vrs_slice,synth_cells,15882
vrs_slice,timed_endpoints,9622
vrs_slice,wire_length_um,1.08641e+06
