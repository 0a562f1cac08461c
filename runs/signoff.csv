name,figure,value
elr,bench_bipred_samples_per_kcycle,537
elr,bench_il_start_cycles,23
elr,cell_area_um2,21475
elr,core_area_um2,57561.9
elr,die_area_um2,60667
elr,excepted_endpoints,0
elr,exceptions,1
elr,hold_slack_ns,0.009889
elr,period_ns,0.709
elr,power_mw,75.9287
elr,setup_slack_ns,0.002041
elr,synth_cells,110681
elr,timed_endpoints,134725
elr,wire_length_um,1.54528e+06
elr_eco1,bench_bipred_samples_per_kcycle,537
elr_eco1,bench_il_start_cycles,23
elr_eco1,cell_area_um2,21335.9
elr_eco1,core_area_um2,57561.9
elr_eco1,die_area_um2,60667
elr_eco1,excepted_endpoints,0
elr_eco1,exceptions,1
elr_eco1,hold_slack_ns,0.010297
elr_eco1,period_ns,0.709
elr_eco1,power_mw,77.2705
elr_eco1,setup_slack_ns,0.001012
elr_eco1,synth_cells,109785
elr_eco1,timed_endpoints,134620
elr_eco1,wire_length_um,1.4713e+06
