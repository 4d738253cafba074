name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,cell_area_um2,7438.6
chest,core_area_um2,60318.2
chest,die_area_um2,62519.9
chest,excepted_endpoints,330
chest,exceptions,11
chest,hold_slack_ns,0.005215
chest,max_delays_ns,1.01725
chest,multicycles,2
chest,period_ns,1.01725
chest,power_mw,81.8479
chest,setup_slack_ns,0.028807
chest,synth_cells,30064
chest,timed_endpoints,105799
chest,wire_length_um,395501
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,cell_area_um2,3001.98
tracker,core_area_um2,6987.67
tracker,die_area_um2,7356.48
tracker,excepted_endpoints,0
tracker,exceptions,4
tracker,hold_slack_ns,0.00872
tracker,period_ns,1.01725
tracker,power_mw,12.198
tracker,setup_slack_ns,0.031451
tracker,synth_cells,18058
tracker,timed_endpoints,23445
tracker,wire_length_um,135738
