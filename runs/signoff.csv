name,figure,value
ptw,bench_bank_pairs_measured,64
ptw,bench_hit_latency_max_cycles,14
ptw,bench_hit_latency_spread_cycles,0
ptw,bench_nested_hits_per_kcycle,4000
ptw,bench_random_hits_per_kcycle,1928
ptw,cell_area_um2,19018.1
ptw,core_area_um2,82353.4
ptw,die_area_um2,84887.8
ptw,die_aspect,1.4
ptw,excepted_endpoints,352
ptw,exceptions,14
ptw,hold_slack_ns,0.00074
ptw,max_delays_ns,0.9
ptw,period_ns,0.9
ptw,power_mw,153.281
ptw,setup_slack_ns,0.006917
ptw,synth_cells,95552
ptw,timed_endpoints,120472
ptw,wire_length_um,2.08252e+06
