name,figure,value
gsp,bench_activity_end_ns,406982
gsp,bench_activity_start_ns,371281
gsp,bench_latency_cycles,9
gsp,bench_mpix_per_s,460.03
gsp,cell_area_um2,543021
gsp,core_area_um2,2.19811e+06
gsp,die_area_um2,2.26473e+06
gsp,excepted_endpoints,1674
gsp,exceptions,18
gsp,hold_slack_ns,0.092846
gsp,max_delays_ns,68.695
gsp,period_ns,8.695
gsp,power_mw,70.9167
gsp,setup_slack_ns,0.663435
gsp,synth_cells,24498
gsp,timed_endpoints,26673
gsp,wire_length_um,2.10523e+06
gsp_125,bench_activity_end_ns,404044
gsp_125,bench_activity_start_ns,371196
gsp_125,bench_latency_cycles,9
gsp_125,bench_mpix_per_s,500
gsp_125,cell_area_um2,578284
gsp_125,core_area_um2,2.19811e+06
gsp_125,die_area_um2,2.26473e+06
gsp_125,excepted_endpoints,1750
gsp_125,exceptions,18
gsp_125,hold_slack_ns,0.094048
gsp_125,max_delays_ns,68
gsp_125,period_ns,8
gsp_125,power_mw,78.1519
gsp_125,setup_slack_ns,0.269477
gsp_125,synth_cells,24799
gsp_125,timed_endpoints,27581
gsp_125,wire_length_um,2.23405e+06
gsp_125_meco,bench_activity_end_ns,404044
gsp_125_meco,bench_activity_start_ns,371196
gsp_125_meco,bench_latency_cycles,9
gsp_125_meco,bench_mpix_per_s,500
gsp_125_meco,cell_area_um2,578284
gsp_125_meco,core_area_um2,2.19811e+06
gsp_125_meco,die_area_um2,2.26473e+06
gsp_125_meco,excepted_endpoints,1758
gsp_125_meco,exceptions,18
gsp_125_meco,hold_slack_ns,0.100389
gsp_125_meco,max_delays_ns,68
gsp_125_meco,period_ns,8
gsp_125_meco,power_mw,78.2239
gsp_125_meco,setup_slack_ns,0.269476
gsp_125_meco,synth_cells,24850
gsp_125_meco,timed_endpoints,27645
gsp_125_meco,wire_length_um,2.26165e+06
gsp_compact,bench_activity_end_ns,406982
gsp_compact,bench_activity_start_ns,371281
gsp_compact,bench_latency_cycles,9
gsp_compact,bench_mpix_per_s,460.03
gsp_compact,cell_area_um2,583244
gsp_compact,core_area_um2,1.86188e+06
gsp_compact,die_area_um2,1.92319e+06
gsp_compact,excepted_endpoints,1752
gsp_compact,exceptions,18
gsp_compact,hold_slack_ns,0.096854
gsp_compact,max_delays_ns,68.695
gsp_compact,period_ns,8.695
gsp_compact,power_mw,73.1173
gsp_compact,setup_slack_ns,0.727514
gsp_compact,synth_cells,24888
gsp_compact,timed_endpoints,27734
gsp_compact,wire_length_um,2.25108e+06
gsp_eco,bench_activity_end_ns,406982
gsp_eco,bench_activity_start_ns,371281
gsp_eco,bench_latency_cycles,9
gsp_eco,bench_mpix_per_s,460.03
gsp_eco,cell_area_um2,547167
gsp_eco,core_area_um2,2.19811e+06
gsp_eco,die_area_um2,2.26473e+06
gsp_eco,excepted_endpoints,1750
gsp_eco,exceptions,18
gsp_eco,hold_slack_ns,0.092839
gsp_eco,max_delays_ns,68.695
gsp_eco,period_ns,8.695
gsp_eco,power_mw,71.2311
gsp_eco,setup_slack_ns,0.663428
gsp_eco,synth_cells,24750
gsp_eco,timed_endpoints,26931
gsp_eco,wire_length_um,2.14913e+06
