name,figure,value
ctp_slice,bench_cycles,5545
ctp_slice,bench_installs_per_kcycle,221
ctp_slice,bench_lookups_per_kcycle,3540
ctp_slice,cell_area_um2,3916.8
ctp_slice,core_area_um2,14341.1
ctp_slice,die_area_um2,15408.6
ctp_slice,excepted_endpoints,24
ctp_slice,exceptions,4
ctp_slice,hold_slack_ns,0.005912
ctp_slice,period_ns,1.176
ctp_slice,power_mw,41.6021
ctp_slice,setup_slack_ns,0.102701
ctp_slice,synth_cells,24419
ctp_slice,timed_endpoints,39658
ctp_slice,wire_length_um,188932
ctp_top,bench_cycles,5545
ctp_top,bench_installs_per_kcycle,221
ctp_top,bench_lookups_per_kcycle,3540
ctp_top,cell_area_um2,4116.43
ctp_top,core_area_um2,110500
ctp_top,die_area_um2,114662
ctp_top,excepted_endpoints,3082
ctp_top,exceptions,17
ctp_top,hold_slack_ns,0.008844
ctp_top,max_delays_ns,13.176
ctp_top,period_ns,1.176
ctp_top,power_mw,182.773
ctp_top,setup_slack_ns,0.036381
ctp_top,synth_cells,15536
ctp_top,timed_endpoints,44282
ctp_top,wire_length_um,332700
