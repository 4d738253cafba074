name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,cell_area_um2,7163.12
chest,core_area_um2,60318.2
chest,die_area_um2,62519.9
chest,excepted_endpoints,322
chest,exceptions,11
chest,hold_slack_ns,0.005857
chest,max_delays_ns,1.01725
chest,multicycles,2
chest,period_ns,1.01725
chest,power_mw,81.6532
chest,setup_slack_ns,0.034059
chest,synth_cells,30064
chest,timed_endpoints,105793
chest,wire_length_um,384516
chest16,bench_cycles,73432
chest16,bench_idle_from_ns,1901
chest16,bench_idle_to_ns,22261
chest16,bench_load_from_ns,2750
chest16,bench_load_to_ns,74226
chest16,bench_re_per_kcycle,1493
chest16,cell_area_um2,5574.93
chest16,core_area_um2,40463.8
chest16,die_area_um2,42270.8
chest16,excepted_endpoints,194
chest16,exceptions,11
chest16,hold_slack_ns,0.006953
chest16,max_delays_ns,1.01725
chest16,multicycles,2
chest16,period_ns,1.01725
chest16,power_mw,71.7156
chest16,setup_slack_ns,0.040636
chest16,synth_cells,22573
chest16,timed_endpoints,86259
chest16,wire_length_um,309792
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,cell_area_um2,2982.82
tracker,core_area_um2,6987.67
tracker,die_area_um2,7356.48
tracker,excepted_endpoints,0
tracker,exceptions,4
tracker,hold_slack_ns,0.002007
tracker,period_ns,1.01725
tracker,power_mw,12.1233
tracker,setup_slack_ns,0.026794
tracker,synth_cells,18058
tracker,timed_endpoints,23445
tracker,wire_length_um,133476
tracker16,bench_cycles,73432
tracker16,bench_idle_from_ns,1901
tracker16,bench_idle_to_ns,22261
tracker16,bench_load_from_ns,2750
tracker16,bench_load_to_ns,74226
tracker16,bench_re_per_kcycle,1493
tracker16,cell_area_um2,2078.85
tracker16,core_area_um2,4324.54
tracker16,die_area_um2,4616.84
tracker16,excepted_endpoints,0
tracker16,exceptions,4
tracker16,hold_slack_ns,0.00859
tracker16,period_ns,1.01725
tracker16,power_mw,8.87184
tracker16,setup_slack_ns,0.028821
tracker16,synth_cells,12498
tracker16,timed_endpoints,18334
tracker16,wire_length_um,81175.4
