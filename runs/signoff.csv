name,figure,value
elr,bench_bipred_samples_per_kcycle,537
elr,bench_il_start_cycles,23
elr,cell_area_um2,20845.9
elr,core_area_um2,57561.9
elr,die_area_um2,60667
elr,excepted_endpoints,0
elr,exceptions,1
elr,hold_slack_ns,0.009707
elr,period_ns,0.709
elr,power_mw,123.083
elr,setup_slack_ns,0.009027
elr,synth_cells,110061
elr,timed_endpoints,134570
elr,wire_length_um,1.51815e+06
