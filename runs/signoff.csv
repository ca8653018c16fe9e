name,figure,value
dqm_port,bench_burst_cycles_per_pair,105
dqm_port,bench_burst_phase_cycles_per_pair,105
dqm_port,bench_cycles_per_pair,105
dqm_port,bench_full_cycles_per_pair,105
dqm_port,bench_full_phase_cycles_per_pair,105
dqm_port,bench_head_depth,45
dqm_port,bench_insert_cycles_at_tail_end,47
dqm_port,bench_late_placements,0
dqm_port,bench_port1_cycles_per_enqueue,105
dqm_port,bench_throughput_cycles_per_pair,105
dqm_port,bench_workload_end_ns,148426
dqm_port,bench_workload_start_ns,108106
dqm_port,bench_worst_placement_lateness,0
dqm_port,cell_area_um2,475770
dqm_port,core_area_um2,985851
dqm_port,die_area_um2,1.00979e+06
dqm_port,excepted_endpoints,14768
dqm_port,exceptions,7
dqm_port,hold_slack_ns,0.065962
dqm_port,max_delays_ns,6.56
dqm_port,period_ns,6.4
dqm_port,power_mw,34.6715
dqm_port,setup_slack_ns,0.126703
dqm_port,synth_cells,23746
dqm_port,timed_endpoints,57280
dqm_port,wire_length_um,1.57302e+06
dqm_top,bench_burst_cycles_per_pair,105
dqm_top,bench_burst_phase_cycles_per_pair,105
dqm_top,bench_cycles_per_pair,105
dqm_top,bench_full_cycles_per_pair,105
dqm_top,bench_full_phase_cycles_per_pair,105
dqm_top,bench_head_depth,45
dqm_top,bench_insert_cycles_at_tail_end,47
dqm_top,bench_late_placements,0
dqm_top,bench_port1_cycles_per_enqueue,105
dqm_top,bench_throughput_cycles_per_pair,105
dqm_top,bench_workload_end_ns,148426
dqm_top,bench_workload_start_ns,108106
dqm_top,bench_worst_placement_lateness,0
dqm_top,cell_area_um2,399736
dqm_top,core_area_um2,5.2762e+06
dqm_top,die_area_um2,5.32583e+06
dqm_top,excepted_endpoints,5058
dqm_top,exceptions,27
dqm_top,hold_slack_ns,0.052827
dqm_top,max_delays_ns,36.4
dqm_top,period_ns,6.4
dqm_top,power_mw,169.454
dqm_top,setup_slack_ns,0.112194
dqm_top,synth_cells,14854
dqm_top,timed_endpoints,37174
dqm_top,wire_length_um,1.53261e+06
