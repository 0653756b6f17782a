name,figure,value
menhaden_isq,bench_capped_favoured_groups_per_cycle,0.75
menhaden_isq,bench_capped_other_thread_groups_per_cycle,1
menhaden_isq,bench_chain_dispatch_per_cycle,4
menhaden_isq,bench_contention_latency,9
menhaden_isq,bench_cycles,3732
menhaden_isq,bench_dispatch_per_cycle,4
menhaden_isq,bench_issue_per_cycle,6
menhaden_isq,bench_pair_dispatch_per_cycle,4
menhaden_isq,cell_area_um2,16319.1
menhaden_isq,core_area_um2,28633.8
menhaden_isq,die_area_um2,30224.9
menhaden_isq,excepted_endpoints,259
menhaden_isq,exceptions,12
menhaden_isq,hold_slack_ns,0.00501
menhaden_isq,max_delays_ns,11.176
menhaden_isq,period_ns,1.176
menhaden_isq,power_mw,86.7412
menhaden_isq,setup_slack_ns,-0.360281
menhaden_isq,synth_cells,101780
menhaden_isq,timed_endpoints,43984
menhaden_isq,wire_length_um,1.18552e+06
menhaden_isq_eco,bench_capped_favoured_groups_per_cycle,0.75
menhaden_isq_eco,bench_capped_other_thread_groups_per_cycle,1
menhaden_isq_eco,bench_chain_dispatch_per_cycle,4
menhaden_isq_eco,bench_contention_latency,9
menhaden_isq_eco,bench_cycles,3732
menhaden_isq_eco,bench_dispatch_per_cycle,4
menhaden_isq_eco,bench_issue_per_cycle,6
menhaden_isq_eco,bench_pair_dispatch_per_cycle,4
menhaden_isq_eco,cell_area_um2,16311.7
menhaden_isq_eco,core_area_um2,28633.8
menhaden_isq_eco,die_area_um2,30224.9
menhaden_isq_eco,excepted_endpoints,259
menhaden_isq_eco,exceptions,12
menhaden_isq_eco,hold_slack_ns,0.003404
menhaden_isq_eco,max_delays_ns,11.176
menhaden_isq_eco,period_ns,1.176
menhaden_isq_eco,power_mw,86.7714
menhaden_isq_eco,setup_slack_ns,-0.60033
menhaden_isq_eco,synth_cells,101867
menhaden_isq_eco,timed_endpoints,44032
menhaden_isq_eco,wire_length_um,1.1999e+06
