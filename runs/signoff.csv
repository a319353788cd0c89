name,figure,value
ufs_tracer,bench_line_rate_pct,100
ufs_tracer,bench_words_per_cycle,0.9973
ufs_tracer,cell_area_um2,15943.4
ufs_tracer,core_area_um2,40007.1
ufs_tracer,die_area_um2,40893.9
ufs_tracer,excepted_endpoints,1636
ufs_tracer,exceptions,14
ufs_tracer,hold_slack_ns,0.011972
ufs_tracer,max_delays_ns,0.6
ufs_tracer,period_ns,0.769
ufs_tracer,power_mw,50.5417
ufs_tracer,setup_slack_ns,0.004823
ufs_tracer,synth_cells,73695
ufs_tracer,timed_endpoints,89294
ufs_tracer,wire_length_um,745969
ufs_tracer_eco,bench_line_rate_pct,100
ufs_tracer_eco,bench_words_per_cycle,0.9973
ufs_tracer_eco,cell_area_um2,15918.5
ufs_tracer_eco,core_area_um2,40007.1
ufs_tracer_eco,die_area_um2,40893.9
ufs_tracer_eco,excepted_endpoints,1636
ufs_tracer_eco,exceptions,14
ufs_tracer_eco,hold_slack_ns,0.012039
ufs_tracer_eco,max_delays_ns,0.6
ufs_tracer_eco,period_ns,0.769
ufs_tracer_eco,power_mw,49.898
ufs_tracer_eco,setup_slack_ns,0.011929
ufs_tracer_eco,synth_cells,74274
ufs_tracer_eco,timed_endpoints,89266
ufs_tracer_eco,wire_length_um,756766
