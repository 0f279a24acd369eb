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
rma_engine,bench_one_counter_bank0_per_kcycle,1000
rma_engine,bench_one_counter_per_kcycle,1000
rma_engine,bench_put_rate_latency300_per_kcycle,836
rma_engine,bench_random_counters_per_kcycle,999
rma_engine,bench_six_counters_one_bank_per_kcycle,805
rma_engine,bench_stride4_per_kcycle,1000
rma_engine,bench_tag_space_fence_release_cycles,7
rma_engine,bench_workload_end_ns,3713
rma_engine,bench_workload_start_ns,982
rma_engine,cell_area_um2,13030.9
rma_engine,core_area_um2,34215.6
rma_engine,die_area_um2,35859.8
rma_engine,die_aspect,0.697143
rma_engine,excepted_endpoints,8
rma_engine,exceptions,6
rma_engine,hold_slack_ns,0.005421
rma_engine,max_delays_ns,2.727
rma_engine,period_ns,0.909
rma_engine,power_mw,63.2564
rma_engine,setup_slack_ns,0.028126
rma_engine,synth_cells,59847
rma_engine,timed_endpoints,91694
rma_engine,wire_length_um,631850
rma_engine_far,bench_aw_stall_hidden_cycles,6
rma_engine_far,bench_beats_per_kcycle,1000
rma_engine_far,bench_fence_every_counter_release_cycles,7
rma_engine_far,bench_fence_release_cycles,7
rma_engine_far,bench_get_rate_latency400_per_kcycle,315
rma_engine_far,bench_headers_per_kcycle,1000
rma_engine_far,bench_idle_end_ns,3480
rma_engine_far,bench_idle_start_ns,480
rma_engine_far,bench_mixed_headers_per_kcycle,997
rma_engine_far,bench_mixed_split_gets,8
rma_engine_far,bench_one_counter_bank0_per_kcycle,1000
rma_engine_far,bench_one_counter_per_kcycle,1000
rma_engine_far,bench_put_rate_latency400_per_kcycle,1000
rma_engine_far,bench_random_counters_per_kcycle,999
rma_engine_far,bench_six_counters_one_bank_per_kcycle,805
rma_engine_far,bench_stride4_per_kcycle,1000
rma_engine_far,bench_tag_space_fence_release_cycles,7
rma_engine_far,bench_workload_end_ns,4080
rma_engine_far,bench_workload_start_ns,1080
rma_engine_far,cell_area_um2,13577.6
rma_engine_far,core_area_um2,35467.9
rma_engine_far,die_area_um2,37141.9
rma_engine_far,die_aspect,0.695327
rma_engine_far,excepted_endpoints,8
rma_engine_far,exceptions,6
rma_engine_far,hold_slack_ns,0.007298
rma_engine_far,max_delays_ns,3
rma_engine_far,period_ns,1
rma_engine_far,power_mw,61.3533
rma_engine_far,setup_slack_ns,0.037659
rma_engine_far,synth_cells,62688
rma_engine_far,timed_endpoints,95390
rma_engine_far,wire_length_um,670753
