name,figure,value
track_fitter,bench_evaluators,1
track_fitter,bench_latency_cycles,54
track_fitter,bench_track_interval_cycles,16
track_fitter,cell_area_um2,1.08666e+06
track_fitter,core_area_um2,3.53627e+06
track_fitter,die_area_um2,3.61763e+06
track_fitter,excepted_endpoints,2506
track_fitter,exceptions,28
track_fitter,hold_slack_ns,0.045849
track_fitter,max_delays_ns,27.142
track_fitter,period_ns,7.142
track_fitter,power_mw,37.1943
track_fitter,setup_slack_ns,0.671103
track_fitter,synth_cells,64718
track_fitter,timed_endpoints,34556
track_fitter,track_rate,16
track_fitter,wire_length_um,4.33377e+06
