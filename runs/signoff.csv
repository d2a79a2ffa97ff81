name,figure,value
ptw,bench_bank_pairs_measured,64
ptw,bench_hit_latency_max_cycles,14
ptw,bench_hit_latency_spread_cycles,0
ptw,bench_nested_hits_per_kcycle,4000
ptw,bench_random_hits_per_kcycle,1929
ptw,cell_area_um2,18908.6
ptw,core_area_um2,83879.6
ptw,die_area_um2,86437.2
ptw,excepted_endpoints,352
ptw,exceptions,14
ptw,hold_slack_ns,0.000463
ptw,max_delays_ns,0.9
ptw,period_ns,0.9
ptw,power_mw,146.503
ptw,setup_slack_ns,0.011023
ptw,synth_cells,95421
ptw,timed_endpoints,114426
ptw,wire_length_um,2.06154e+06
