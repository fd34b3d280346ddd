name,figure,value
gsp,bench_activity_end_ns,406982
gsp,bench_activity_start_ns,371281
gsp,bench_latency_cycles,9
gsp,bench_mpix_per_s,460.03
gsp,cell_area_um2,550462
gsp,core_area_um2,2.19811e+06
gsp,die_area_um2,2.26473e+06
gsp,excepted_endpoints,1682
gsp,exceptions,18
gsp,hold_slack_ns,0.086638
gsp,max_delays_ns,68.695
gsp,period_ns,8.695
gsp,power_mw,71.9968
gsp,setup_slack_ns,0.483972
gsp,synth_cells,24513
gsp,timed_endpoints,26673
gsp,wire_length_um,2.13563e+06
gsp_125,bench_activity_end_ns,404044
gsp_125,bench_activity_start_ns,371196
gsp_125,bench_latency_cycles,9
gsp_125,bench_mpix_per_s,500
gsp_125,cell_area_um2,578971
gsp_125,core_area_um2,2.19811e+06
gsp_125,die_area_um2,2.26473e+06
gsp_125,excepted_endpoints,1758
gsp_125,exceptions,18
gsp_125,hold_slack_ns,0.1029
gsp_125,max_delays_ns,68
gsp_125,period_ns,8
gsp_125,power_mw,77.9269
gsp_125,setup_slack_ns,0.24194
gsp_125,synth_cells,25038
gsp_125,timed_endpoints,27623
gsp_125,wire_length_um,2.25981e+06
gsp_125_meco,bench_activity_end_ns,404044
gsp_125_meco,bench_activity_start_ns,371196
gsp_125_meco,bench_latency_cycles,9
gsp_125_meco,bench_mpix_per_s,500
gsp_125_meco,cell_area_um2,578971
gsp_125_meco,core_area_um2,2.19811e+06
gsp_125_meco,die_area_um2,2.26473e+06
gsp_125_meco,excepted_endpoints,1766
gsp_125_meco,exceptions,18
gsp_125_meco,hold_slack_ns,0.100217
gsp_125_meco,max_delays_ns,68
gsp_125_meco,period_ns,8
gsp_125_meco,power_mw,77.9894
gsp_125_meco,setup_slack_ns,0.24194
gsp_125_meco,synth_cells,24857
gsp_125_meco,timed_endpoints,27687
gsp_125_meco,wire_length_um,2.28644e+06
gsp_compact,bench_activity_end_ns,406982
gsp_compact,bench_activity_start_ns,371281
gsp_compact,bench_latency_cycles,9
gsp_compact,bench_mpix_per_s,460.03
gsp_compact,cell_area_um2,585452
gsp_compact,core_area_um2,1.86188e+06
gsp_compact,die_area_um2,1.92319e+06
gsp_compact,excepted_endpoints,1760
gsp_compact,exceptions,18
gsp_compact,hold_slack_ns,0.099317
gsp_compact,max_delays_ns,68.695
gsp_compact,period_ns,8.695
gsp_compact,power_mw,73.4383
gsp_compact,setup_slack_ns,0.702423
gsp_compact,synth_cells,24758
gsp_compact,timed_endpoints,27720
gsp_compact,wire_length_um,2.27432e+06
gsp_eco,bench_activity_end_ns,406982
gsp_eco,bench_activity_start_ns,371281
gsp_eco,bench_latency_cycles,9
gsp_eco,bench_mpix_per_s,460.03
gsp_eco,cell_area_um2,554642
gsp_eco,core_area_um2,2.19811e+06
gsp_eco,die_area_um2,2.26473e+06
gsp_eco,excepted_endpoints,1758
gsp_eco,exceptions,18
gsp_eco,hold_slack_ns,0.083414
gsp_eco,max_delays_ns,68.695
gsp_eco,period_ns,8.695
gsp_eco,power_mw,72.3084
gsp_eco,setup_slack_ns,0.481816
gsp_eco,synth_cells,24697
gsp_eco,timed_endpoints,26931
gsp_eco,wire_length_um,2.18012e+06
