name,figure,value
gismondine_cr,bench_samples_per_kcycle,505.2
gismondine_cr,cell_area_um2,9465.47
gismondine_cr,core_area_um2,36224.3
gismondine_cr,die_area_um2,37938.1
gismondine_cr,excepted_endpoints,549
gismondine_cr,exceptions,28
gismondine_cr,hold_slack_ns,0.00336
gismondine_cr,max_delays_ns,14.0334
gismondine_cr,period_ns,1.0334
gismondine_cr,power_mw,98.6827
gismondine_cr,setup_slack_ns,0.02308
gismondine_cr,synth_cells,68324
gismondine_cr,timed_endpoints,55717
gismondine_cr,wire_length_um,375951
