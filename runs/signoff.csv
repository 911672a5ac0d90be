name,figure,value
lathe_rcu,bench_bist_cycles,10278
lathe_rcu,bench_flag_latency_cycles,4
lathe_rcu,bench_pattern_overhead_cycles,8
lathe_rcu,bench_workload_end_ns,71897.4
lathe_rcu,bench_workload_start_ns,28969
lathe_rcu,cell_area_um2,1.25671e+06
lathe_rcu,core_area_um2,4.86836e+06
lathe_rcu,die_area_um2,5.00737e+06
lathe_rcu,excepted_endpoints,5718
lathe_rcu,exceptions,30
lathe_rcu,hold_slack_ns,0.035201
lathe_rcu,max_delays_ns,28.333
lathe_rcu,period_ns,8.333
lathe_rcu,power_mw,73.3193
lathe_rcu,setup_slack_ns,0.279848
lathe_rcu,synth_cells,30953
lathe_rcu,timed_endpoints,78017
lathe_rcu,wire_length_um,4.49508e+06
