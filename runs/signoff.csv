name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,cell_area_um2,7359.63
chest,core_area_um2,60633.2
chest,die_area_um2,62840.5
chest,excepted_endpoints,334
chest,exceptions,11
chest,hold_slack_ns,0.0063
chest,max_delays_ns,1.01725
chest,multicycles,2
chest,period_ns,1.01725
chest,power_mw,110.555
chest,setup_slack_ns,0.063956
chest,synth_cells,30131
chest,timed_endpoints,108502
chest,wire_length_um,386779
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,cell_area_um2,3052.94
tracker,core_area_um2,7055.03
tracker,die_area_um2,7425.48
tracker,excepted_endpoints,0
tracker,exceptions,4
tracker,hold_slack_ns,0.009422
tracker,period_ns,1.01725
tracker,power_mw,18.119
tracker,setup_slack_ns,0.045995
tracker,synth_cells,18604
tracker,timed_endpoints,23775
tracker,wire_length_um,127773
