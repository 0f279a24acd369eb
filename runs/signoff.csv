name,figure,value
rma_engine,bench_aw_stall_hidden_cycles,6
rma_engine,bench_beats_per_kcycle,1000
rma_engine,bench_fence_every_counter_release_cycles,7
rma_engine,bench_fence_release_cycles,7
rma_engine,bench_get_rate_latency300_per_kcycle,209
rma_engine,bench_headers_per_kcycle,1000
rma_engine,bench_idle_end_ns,3166
rma_engine,bench_idle_start_ns,436
rma_engine,bench_mixed_headers_per_kcycle,997
rma_engine,bench_mixed_split_gets,8
rma_engine,bench_one_counter_per_kcycle,1000
rma_engine,bench_put_rate_latency300_per_kcycle,825
rma_engine,bench_random_counters_per_kcycle,999
rma_engine,bench_six_counters_one_bank_per_kcycle,805
rma_engine,bench_stride4_per_kcycle,1000
rma_engine,bench_workload_end_ns,3713
rma_engine,bench_workload_start_ns,982
rma_engine,cell_area_um2,13030.9
rma_engine,core_area_um2,34215.6
rma_engine,die_area_um2,35859.8
rma_engine,die_aspect,0.697143
rma_engine,excepted_endpoints,8
rma_engine,exceptions,6
rma_engine,hold_slack_ns,0.005184
rma_engine,max_delays_ns,2.727
rma_engine,period_ns,0.909
rma_engine,power_mw,63.2543
rma_engine,setup_slack_ns,0.028191
rma_engine,synth_cells,60152
rma_engine,timed_endpoints,91694
rma_engine,wire_length_um,631493
