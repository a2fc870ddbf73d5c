name,figure,value
rns_slice,bench_reply_beats_per_cycle,1
rns_slice,bench_uncontended_latency_cycles,11
rns_slice,bench_workload_window_end_ns,8028.1
rns_slice,bench_workload_window_start_ns,4903.1
rns_slice,cell_area_um2,5095.14
rns_slice,core_area_um2,18827.7
rns_slice,die_area_um2,19600
rns_slice,excepted_endpoints,0
rns_slice,exceptions,2
rns_slice,hold_slack_ns,0.003896
rns_slice,period_ns,1.25
rns_slice,power_mw,17.5421
rns_slice,setup_slack_ns,0.003709
rns_slice,synth_cells,25114
rns_slice,timed_endpoints,31394
rns_slice,wire_length_um,273991
rns_top,bench_reply_beats_per_cycle,1
rns_top,bench_uncontended_latency_cycles,11
rns_top,bench_workload_window_end_ns,8038.1
rns_top,bench_workload_window_start_ns,4913.1
rns_top,cell_area_um2,5162.08
rns_top,core_area_um2,208163
rns_top,die_area_um2,210800
rns_top,excepted_endpoints,132
rns_top,exceptions,10
rns_top,hold_slack_ns,0.004999
rns_top,max_delays_ns,1.25
rns_top,period_ns,1.25
rns_top,power_mw,154.627
rns_top,setup_slack_ns,0.013131
rns_top,synth_cells,21256
rns_top,timed_endpoints,29857
rns_top,wire_length_um,833378
