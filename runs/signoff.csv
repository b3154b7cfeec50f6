name,figure,value
track_fitter,bench_evaluators,1
track_fitter,bench_latency_cycles,54
track_fitter,bench_track_interval_cycles,16
track_fitter,cell_area_um2,1.10192e+06
track_fitter,core_area_um2,3.53627e+06
track_fitter,die_area_um2,3.61763e+06
track_fitter,excepted_endpoints,2612
track_fitter,exceptions,28
track_fitter,hold_slack_ns,0.035977
track_fitter,max_delays_ns,27.142
track_fitter,period_ns,7.142
track_fitter,power_mw,50.4884
track_fitter,setup_slack_ns,0.318563
track_fitter,synth_cells,65011
track_fitter,timed_endpoints,34878
track_fitter,track_rate,16
track_fitter,wire_length_um,4.34527e+06
track_fitter_context,bench_evaluators,1
track_fitter_context,bench_latency_cycles,54
track_fitter_context,bench_track_interval_cycles,16
track_fitter_context,cell_area_um2,6094.57
track_fitter_context,core_area_um2,3.7882e+06
track_fitter_context,die_area_um2,3.80154e+06
track_fitter_context,excepted_endpoints,4
track_fitter_context,exceptions,8
track_fitter_context,hold_slack_ns,0.124476
track_fitter_context,max_delays_ns,27.142
track_fitter_context,period_ns,7.142
track_fitter_context,power_mw,51.0243
track_fitter_context,setup_slack_ns,0.684486
track_fitter_context,synth_cells,547
track_fitter_context,timed_endpoints,1034
track_fitter_context,wire_length_um,14101.6
track_fitter_context_n2,bench_evaluators,2
track_fitter_context_n2,bench_latency_cycles,46
track_fitter_context_n2,bench_track_interval_cycles,8
track_fitter_context_n2,cell_area_um2,6094.57
track_fitter_context_n2,core_area_um2,4.13386e+06
track_fitter_context_n2,die_area_um2,4.14778e+06
track_fitter_context_n2,excepted_endpoints,4
track_fitter_context_n2,exceptions,8
track_fitter_context_n2,hold_slack_ns,0.151082
track_fitter_context_n2,max_delays_ns,27.142
track_fitter_context_n2,period_ns,7.142
track_fitter_context_n2,power_mw,52.563
track_fitter_context_n2,setup_slack_ns,0.020204
track_fitter_context_n2,synth_cells,547
track_fitter_context_n2,timed_endpoints,1034
track_fitter_context_n2,wire_length_um,15291.7
track_fitter_eco,bench_evaluators,1
track_fitter_eco,bench_latency_cycles,54
track_fitter_eco,bench_track_interval_cycles,16
track_fitter_eco,cell_area_um2,1.10467e+06
track_fitter_eco,core_area_um2,3.53627e+06
track_fitter_eco,die_area_um2,3.61763e+06
track_fitter_eco,eco_cells_added_or_moved,207
track_fitter_eco,eco_cells_removed,0
track_fitter_eco,eco_cells_resized,0
track_fitter_eco,eco_nets_rerouted,412
track_fitter_eco,excepted_endpoints,2660
track_fitter_eco,exceptions,28
track_fitter_eco,hold_slack_ns,0.036302
track_fitter_eco,max_delays_ns,27.142
track_fitter_eco,period_ns,7.142
track_fitter_eco,power_mw,39.3534
track_fitter_eco,setup_slack_ns,0.318564
track_fitter_eco,synth_cells,65233
track_fitter_eco,timed_endpoints,34910
track_fitter_eco,track_rate,16
track_fitter_eco,wire_length_um,4.42065e+06
track_fitter_n2,bench_evaluators,2
track_fitter_n2,bench_latency_cycles,46
track_fitter_n2,bench_track_interval_cycles,8
track_fitter_n2,cell_area_um2,1.27572e+06
track_fitter_n2,core_area_um2,3.87049e+06
track_fitter_n2,die_area_um2,3.95559e+06
track_fitter_n2,excepted_endpoints,2598
track_fitter_n2,exceptions,28
track_fitter_n2,hold_slack_ns,0.061216
track_fitter_n2,max_delays_ns,27.142
track_fitter_n2,period_ns,7.142
track_fitter_n2,power_mw,52.4003
track_fitter_n2,setup_slack_ns,1.02828
track_fitter_n2,synth_cells,76400
track_fitter_n2,throughput_mtracks_per_s,17.5021
track_fitter_n2,timed_endpoints,38838
track_fitter_n2,track_rate,16
track_fitter_n2,wire_length_um,4.97036e+06
track_fitter_n2_eco,bench_evaluators,2
track_fitter_n2_eco,bench_latency_cycles,46
track_fitter_n2_eco,bench_track_interval_cycles,8
track_fitter_n2_eco,cell_area_um2,1.27847e+06
track_fitter_n2_eco,core_area_um2,3.87049e+06
track_fitter_n2_eco,die_area_um2,3.95559e+06
track_fitter_n2_eco,eco_cells_added_or_moved,205
track_fitter_n2_eco,eco_cells_removed,0
track_fitter_n2_eco,eco_cells_resized,0
track_fitter_n2_eco,eco_nets_rerouted,376
track_fitter_n2_eco,excepted_endpoints,2646
track_fitter_n2_eco,exceptions,28
track_fitter_n2_eco,hold_slack_ns,0.060628
track_fitter_n2_eco,max_delays_ns,27.142
track_fitter_n2_eco,period_ns,7.142
track_fitter_n2_eco,power_mw,39.5838
track_fitter_n2_eco,setup_slack_ns,1.02828
track_fitter_n2_eco,synth_cells,76628
track_fitter_n2_eco,throughput_mtracks_per_s,17.5021
track_fitter_n2_eco,timed_endpoints,38870
track_fitter_n2_eco,track_rate,16
track_fitter_n2_eco,wire_length_um,5.02367e+06
track_fitter_n2b,bench_evaluators,2
track_fitter_n2b,bench_latency_cycles,46
track_fitter_n2b,bench_track_interval_cycles,8
track_fitter_n2b,cell_area_um2,1.27264e+06
track_fitter_n2b,core_area_um2,3.87049e+06
track_fitter_n2b,die_area_um2,3.95559e+06
track_fitter_n2b,excepted_endpoints,2492
track_fitter_n2b,exceptions,28
track_fitter_n2b,hold_slack_ns,0.08799
track_fitter_n2b,max_delays_ns,27.142
track_fitter_n2b,period_ns,7.142
track_fitter_n2b,power_mw,49.8061
track_fitter_n2b,setup_slack_ns,0.780707
track_fitter_n2b,synth_cells,76261
track_fitter_n2b,throughput_mtracks_per_s,17.5021
track_fitter_n2b,timed_endpoints,38516
track_fitter_n2b,track_rate,16
track_fitter_n2b,wire_length_um,5.01044e+06
