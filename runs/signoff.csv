name,figure,value
ulm_port,bench_nac_boundary_replay_cycles,24.9
ulm_port,bench_nac_replay_cycles,17.9
ulm_port,bench_port_words_per_cycle,1
ulm_port,cell_area_um2,7510.42
ulm_port,core_area_um2,13741.4
ulm_port,die_area_um2,14301.9
ulm_port,excepted_endpoints,504
ulm_port,exceptions,36
ulm_port,hold_slack_ns,0.00613
ulm_port,max_delays_ns,0.6
ulm_port,period_ns,0.8888
ulm_port,power_mw,29.5507
ulm_port,setup_slack_ns,0.00188
ulm_port,synth_cells,26400
ulm_port,timed_endpoints,53193
ulm_port,wire_length_um,450286
ulm_top,bench_host_words_per_cycle,4
ulm_top,bench_workload_end_ns,1659.2
ulm_top,bench_workload_start_ns,771.2
ulm_top,cell_area_um2,8931.53
ulm_top,core_area_um2,277863
ulm_top,die_area_um2,281525
ulm_top,excepted_endpoints,683
ulm_top,exceptions,20
ulm_top,hold_slack_ns,0.00449
ulm_top,max_delays_ns,0.6
ulm_top,period_ns,0.8888
ulm_top,power_mw,372.102
ulm_top,setup_slack_ns,0.002081
ulm_top,synth_cells,30829
ulm_top,timed_endpoints,44907
ulm_top,wire_length_um,1.03889e+06
