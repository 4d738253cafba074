name,figure,value
chest,bench_cycles,75013
chest,bench_idle_from_ns,2481
chest,bench_idle_to_ns,22841
chest,bench_load_from_ns,4353
chest,bench_load_to_ns,75832
chest,bench_re_per_kcycle,2986
chest,bench_re_per_kcycle_offset_125,2985
chest,bench_re_per_kcycle_offset_5,2986
chest,bench_re_per_kcycle_offset_52,2985
chest,cell_area_um2,7950.65
chest,core_area_um2,61350
chest,die_area_um2,63570.3
chest,excepted_endpoints,322
chest,exceptions,11
chest,hold_slack_ns,0.00624
chest,max_delays_ns,1.01725
chest,multicycles,2
chest,period_ns,1.01725
chest,power_mw,82.6573
chest,setup_slack_ns,0.033754
chest,synth_cells,32245
chest,timed_endpoints,119296
chest,wire_length_um,419553
chest16,bench_cycles,73432
chest16,bench_idle_from_ns,1901
chest16,bench_idle_to_ns,22261
chest16,bench_load_from_ns,2750
chest16,bench_load_to_ns,74226
chest16,bench_re_per_kcycle,1493
chest16,bench_re_per_kcycle_offset_125,1493
chest16,bench_re_per_kcycle_offset_5,1493
chest16,bench_re_per_kcycle_offset_52,1493
chest16,cell_area_um2,6324.13
chest16,core_area_um2,41223.4
chest16,die_area_um2,43046.7
chest16,excepted_endpoints,194
chest16,exceptions,11
chest16,hold_slack_ns,0.005552
chest16,max_delays_ns,1.01725
chest16,multicycles,2
chest16,period_ns,1.01725
chest16,power_mw,72.0481
chest16,setup_slack_ns,0.038403
chest16,synth_cells,24966
chest16,timed_endpoints,99637
chest16,wire_length_um,329677
tracker,bench_cycles,75013
tracker,bench_idle_from_ns,2481
tracker,bench_idle_to_ns,22841
tracker,bench_load_from_ns,4353
tracker,bench_load_to_ns,75832
tracker,bench_re_per_kcycle,2986
tracker,bench_re_per_kcycle_offset_125,2985
tracker,bench_re_per_kcycle_offset_5,2986
tracker,bench_re_per_kcycle_offset_52,2985
tracker,cell_area_um2,2987.98
tracker,core_area_um2,7009.95
tracker,die_area_um2,7378.76
tracker,excepted_endpoints,0
tracker,exceptions,4
tracker,hold_slack_ns,0.00828
tracker,period_ns,1.01725
tracker,power_mw,12.2527
tracker,setup_slack_ns,0.028345
tracker,synth_cells,18054
tracker,timed_endpoints,23445
tracker,wire_length_um,139269
tracker16,bench_cycles,73432
tracker16,bench_idle_from_ns,1901
tracker16,bench_idle_to_ns,22261
tracker16,bench_load_from_ns,2750
tracker16,bench_load_to_ns,74226
tracker16,bench_re_per_kcycle,1493
tracker16,bench_re_per_kcycle_offset_125,1493
tracker16,bench_re_per_kcycle_offset_5,1493
tracker16,bench_re_per_kcycle_offset_52,1493
tracker16,cell_area_um2,2080.49
tracker16,core_area_um2,4317.14
tracker16,die_area_um2,4608.74
tracker16,excepted_endpoints,0
tracker16,exceptions,4
tracker16,hold_slack_ns,0.002793
tracker16,period_ns,1.01725
tracker16,power_mw,8.88325
tracker16,setup_slack_ns,0.027425
tracker16,synth_cells,12498
tracker16,timed_endpoints,18334
tracker16,wire_length_um,81673.9
