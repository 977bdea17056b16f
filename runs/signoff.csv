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
