name,figure,value
ulm_port,bench_nac_replay_cycles,17.9
ulm_port,bench_port_words_per_cycle,1
ulm_port,cell_area_um2,7504.81
ulm_port,core_area_um2,13741.4
ulm_port,die_area_um2,14301.9
ulm_port,excepted_endpoints,504
ulm_port,exceptions,36
ulm_port,hold_slack_ns,0.002078
ulm_port,max_delays_ns,0.6
ulm_port,period_ns,0.8888
ulm_port,power_mw,29.4681
ulm_port,setup_slack_ns,0.015868
ulm_port,synth_cells,26339
ulm_port,timed_endpoints,53185
ulm_port,wire_length_um,448236
ulm_top,bench_host_words_per_cycle,4
ulm_top,bench_workload_end_ns,1659.2
ulm_top,bench_workload_start_ns,771.2
ulm_top,cell_area_um2,8693.7
ulm_top,core_area_um2,269307
ulm_top,die_area_um2,272956
ulm_top,excepted_endpoints,310
ulm_top,exceptions,19
ulm_top,hold_slack_ns,-0.074041
ulm_top,max_delays_ns,0.6
ulm_top,period_ns,0.8888
ulm_top,power_mw,310.083
ulm_top,setup_slack_ns,-0.141528
ulm_top,synth_cells,29746
ulm_top,timed_endpoints,45193
ulm_top,wire_length_um,944540
