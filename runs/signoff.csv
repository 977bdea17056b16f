name,figure,value
ctp_slice,bench_cycles,6735
ctp_slice,bench_fabric_busy_percent,100
ctp_slice,bench_installs_per_kcycle,250
ctp_slice,bench_lookups_per_kcycle,3634
ctp_slice,bench_window_end_ns,7309.4
ctp_slice,bench_window_start_ns,2605.4
ctp_slice,cell_area_um2,3949.31
ctp_slice,core_area_um2,14341.1
ctp_slice,die_area_um2,15408.6
ctp_slice,excepted_endpoints,24
ctp_slice,exceptions,4
ctp_slice,hold_slack_ns,0.011668
ctp_slice,period_ns,1.176
ctp_slice,power_mw,41.8001
ctp_slice,setup_slack_ns,0.181242
ctp_slice,synth_cells,24583
ctp_slice,timed_endpoints,39186
ctp_slice,wire_length_um,202996
ctp_slice_950,bench_cycles,6778
ctp_slice_950,bench_fabric_busy_percent,100
ctp_slice_950,bench_installs_per_kcycle,250
ctp_slice_950,bench_lookups_per_kcycle,3634
ctp_slice_950,bench_window_end_ns,6546.1
ctp_slice_950,bench_window_start_ns,2338.1
ctp_slice_950,cell_area_um2,3949.31
ctp_slice_950,core_area_um2,14341.1
ctp_slice_950,die_area_um2,15408.6
ctp_slice_950,excepted_endpoints,24
ctp_slice_950,exceptions,4
ctp_slice_950,hold_slack_ns,0.011668
ctp_slice_950,period_ns,1.052
ctp_slice_950,power_mw,46.6146
ctp_slice_950,setup_slack_ns,0.074581
ctp_slice_950,synth_cells,24583
ctp_slice_950,timed_endpoints,39186
ctp_slice_950,wire_length_um,202996
ctp_top,bench_cycles,6735
ctp_top,bench_fabric_busy_percent,100
ctp_top,bench_installs_per_kcycle,250
ctp_top,bench_lookups_per_kcycle,3634
ctp_top,bench_window_end_ns,7309.4
ctp_top,bench_window_start_ns,2605.4
ctp_top,cell_area_um2,3863.66
ctp_top,core_area_um2,110500
ctp_top,die_area_um2,114662
ctp_top,excepted_endpoints,2852
ctp_top,exceptions,17
ctp_top,hold_slack_ns,0.012817
ctp_top,max_delays_ns,13.176
ctp_top,period_ns,1.176
ctp_top,power_mw,184.146
ctp_top,setup_slack_ns,0.08984
ctp_top,synth_cells,17591
ctp_top,timed_endpoints,45754
ctp_top,wire_length_um,314216
ctp_top_950,bench_cycles,6778
ctp_top_950,bench_fabric_busy_percent,100
ctp_top_950,bench_installs_per_kcycle,250
ctp_top_950,bench_lookups_per_kcycle,3634
ctp_top_950,bench_window_end_ns,6546.1
ctp_top_950,bench_window_start_ns,2338.1
ctp_top_950,cell_area_um2,3863.66
ctp_top_950,core_area_um2,110500
ctp_top_950,die_area_um2,114662
ctp_top_950,excepted_endpoints,2852
ctp_top_950,exceptions,17
ctp_top_950,hold_slack_ns,0.012817
ctp_top_950,max_delays_ns,13.052
ctp_top_950,period_ns,1.052
ctp_top_950,power_mw,205.371
ctp_top_950,setup_slack_ns,0.02784
ctp_top_950,synth_cells,17591
ctp_top_950,timed_endpoints,45754
ctp_top_950,wire_length_um,314216
ctp_top_eco1,bench_cycles,6718
ctp_top_eco1,bench_fabric_busy_percent,100
ctp_top_eco1,bench_installs_per_kcycle,250
ctp_top_eco1,bench_lookups_per_kcycle,3628
ctp_top_eco1,bench_window_end_ns,7309.4
ctp_top_eco1,bench_window_start_ns,2605.4
ctp_top_eco1,cell_area_um2,3534.76
ctp_top_eco1,core_area_um2,110500
ctp_top_eco1,die_area_um2,114662
ctp_top_eco1,excepted_endpoints,3106
ctp_top_eco1,exceptions,17
ctp_top_eco1,hold_slack_ns,0.011178
ctp_top_eco1,max_delays_ns,13.176
ctp_top_eco1,period_ns,1.176
ctp_top_eco1,power_mw,184.398
ctp_top_eco1,setup_slack_ns,0.043592
ctp_top_eco1,synth_cells,15621
ctp_top_eco1,timed_endpoints,44325
ctp_top_eco1,wire_length_um,287832
