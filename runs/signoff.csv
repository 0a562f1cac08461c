name,figure,value
elr,bench_bipred_samples_per_kcycle,537
elr,bench_il_start_cycles,23
elr,cell_area_um2,21335.9
elr,core_area_um2,57561.9
elr,die_area_um2,60667
elr,excepted_endpoints,0
elr,exceptions,1
elr,hold_slack_ns,0.010297
elr,period_ns,0.709
elr,power_mw,77.2665
elr,setup_slack_ns,0.001677
elr,synth_cells,109952
elr,timed_endpoints,134570
elr,wire_length_um,1.47026e+06
