name,figure,value
menhaden_isq,bench_capped_favoured_groups_per_cycle,0.75
menhaden_isq,bench_capped_other_thread_groups_per_cycle,1
menhaden_isq,bench_chain_dispatch_per_cycle,4
menhaden_isq,bench_contention_latency,8
menhaden_isq,bench_cycles,3728
menhaden_isq,bench_dispatch_per_cycle,4
menhaden_isq,bench_issue_per_cycle,6
menhaden_isq,bench_pair_dispatch_per_cycle,4
menhaden_isq,cell_area_um2,15841.9
menhaden_isq,core_area_um2,28633.8
menhaden_isq,die_area_um2,30224.9
menhaden_isq,excepted_endpoints,259
menhaden_isq,exceptions,12
menhaden_isq,hold_slack_ns,-0.038904
menhaden_isq,max_delays_ns,11.176
menhaden_isq,period_ns,1.176
menhaden_isq,power_mw,83.1384
menhaden_isq,setup_slack_ns,-0.472237
menhaden_isq,synth_cells,101494
menhaden_isq,timed_endpoints,43984
menhaden_isq,wire_length_um,1.14383e+06
