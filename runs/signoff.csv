name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,cell_area_um2,7412.3
chest,core_area_um2,60591.3
chest,die_area_um2,62797.7
chest,excepted_endpoints,322
chest,exceptions,12
chest,hold_slack_ns,0.006354
chest,max_delays_ns,1.01725
chest,period_ns,1.01725
chest,power_mw,110.988
chest,setup_slack_ns,0.077509
chest,synth_cells,30131
chest,timed_endpoints,82179
chest,wire_length_um,386468
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,cell_area_um2,3020.44
tracker,core_area_um2,7047.04
tracker,die_area_um2,7417.25
tracker,excepted_endpoints,0
tracker,exceptions,6
tracker,hold_slack_ns,0.007346
tracker,period_ns,1.01725
tracker,power_mw,18.1362
tracker,setup_slack_ns,0.014035
tracker,synth_cells,18591
tracker,timed_endpoints,17887
tracker,wire_length_um,135846
