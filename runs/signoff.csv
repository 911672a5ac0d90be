name,figure,value
lathe_rcu,bench_bist_cycles,10278
lathe_rcu,bench_flag_latency_cycles,4
lathe_rcu,bench_pattern_overhead_cycles,8
lathe_rcu,bench_workload_compared_bits_failing_share,1
lathe_rcu,bench_workload_egress_beats_per_cycle,1
lathe_rcu,bench_workload_end_ns,71897.4
lathe_rcu,bench_workload_ingress_beats_per_cycle,0.3951
lathe_rcu,bench_workload_log_writes_per_cycle,1
lathe_rcu,bench_workload_start_ns,28969
lathe_rcu,bench_workload_stim_words_per_cycle,0.9938
lathe_rcu,bench_workload_window_cycles,5151
lathe_rcu,cell_area_um2,1.25289e+06
lathe_rcu,core_area_um2,4.86836e+06
lathe_rcu,die_area_um2,5.00737e+06
lathe_rcu,excepted_endpoints,28644
lathe_rcu,exceptions,29
lathe_rcu,hold_slack_ns,0.045496
lathe_rcu,max_delays_ns,28.333
lathe_rcu,period_ns,8.333
lathe_rcu,power_mw,90.817
lathe_rcu,setup_slack_ns,0.297458
lathe_rcu,synth_cells,30838
lathe_rcu,timed_endpoints,89471
lathe_rcu,wire_length_um,4.54452e+06
