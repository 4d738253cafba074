name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,cell_area_um2,7098.21
chest,core_area_um2,60318.2
chest,die_area_um2,62519.9
chest,excepted_endpoints,322
chest,exceptions,11
chest,hold_slack_ns,0.002281
chest,max_delays_ns,1.01725
chest,multicycles,2
chest,period_ns,1.01725
chest,power_mw,81.8325
chest,setup_slack_ns,0.021938
chest,synth_cells,30064
chest,timed_endpoints,105793
chest,wire_length_um,390560
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,cell_area_um2,2950.85
tracker,core_area_um2,6987.67
tracker,die_area_um2,7356.48
tracker,excepted_endpoints,0
tracker,exceptions,4
tracker,hold_slack_ns,0.003255
tracker,period_ns,1.01725
tracker,power_mw,12.1946
tracker,setup_slack_ns,0.027716
tracker,synth_cells,18058
tracker,timed_endpoints,23445
tracker,wire_length_um,137443
