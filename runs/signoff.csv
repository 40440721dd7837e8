name,figure,value
iarb,bench_cycles,11297
iarb,bench_eop_latency_cycles,19
iarb,bench_even_channels_npu_words_per_kcycle,1000
iarb,bench_first_lines_npu_words_per_kcycle,1000
iarb,bench_grants_per_kcycle,1000
iarb,bench_idle_end_ns,5643
iarb,bench_idle_start_ns,1199
iarb,bench_load_end_ns,4086
iarb,bench_load_start_ns,558
iarb,bench_lock_step_packets_per_kcycle,1000
iarb,bench_low_weight_share_permille,58
iarb,bench_npu_words_per_kcycle,1000
iarb,bench_reopened_npu_words_per_kcycle,1000
iarb,bench_rx_words_per_kcycle,1000
iarb,bench_single_channel_packets_per_kcycle,1000
iarb,bench_tag_loop_cycles,7
iarb,bench_walk_255_npu_words_per_kcycle,1000
iarb,bench_walk_64_npu_words_per_kcycle,1000
iarb,cell_area_um2,29001
iarb,core_area_um2,72572.8
iarb,die_area_um2,74968.6
iarb,excepted_endpoints,566
iarb,exceptions,18
iarb,hold_slack_ns,0.00373
iarb,max_delays_ns,1.111
iarb,period_ns,1.111
iarb,power_mw,161.067
iarb,setup_slack_ns,-0.091224
iarb,synth_cells,164418
iarb,timed_endpoints,117774
iarb,wire_length_um,2.28813e+06
