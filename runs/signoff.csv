name,figure,value
bisf_slice,bench_bist_cycles,5155
bisf_slice,bench_bist_macros_passed,88
bisf_slice,bench_miss_latency_cycles,12
bisf_slice,bench_miss_write_gbps,32
bisf_slice,bench_one_slice_write_gbps,16
bisf_slice,bench_seq_write_gbps,32
bisf_slice,bench_snoop_round_trip_cycles,249
bisf_slice,bench_snoop_write_gbps,32
bisf_slice,bench_stride4k_write_gbps,32
bisf_slice,cell_area_um2,7746.62
bisf_slice,core_area_um2,26027.6
bisf_slice,die_area_um2,26590
bisf_slice,excepted_endpoints,276
bisf_slice,exceptions,11
bisf_slice,hold_slack_ns,0.004838
bisf_slice,max_delays_ns,1
bisf_slice,period_ns,1
bisf_slice,power_mw,62.4293
bisf_slice,setup_slack_ns,0
bisf_slice,synth_cells,42763
bisf_slice,timed_endpoints,58893
bisf_slice,wire_length_um,493128
bisf_slice_1g1,bench_bist_cycles,5155
bisf_slice_1g1,bench_bist_macros_passed,88
bisf_slice_1g1,bench_miss_latency_cycles,12
bisf_slice_1g1,bench_miss_write_gbps,35.204
bisf_slice_1g1,bench_one_slice_write_gbps,17.602
bisf_slice_1g1,bench_seq_write_gbps,35.204
bisf_slice_1g1,bench_snoop_round_trip_cycles,249
bisf_slice_1g1,bench_snoop_write_gbps,35.204
bisf_slice_1g1,bench_stride4k_write_gbps,35.204
bisf_slice_1g1,cell_area_um2,7746.15
bisf_slice_1g1,core_area_um2,26027.6
bisf_slice_1g1,die_area_um2,26590
bisf_slice_1g1,excepted_endpoints,276
bisf_slice_1g1,exceptions,11
bisf_slice_1g1,hold_slack_ns,0.006297
bisf_slice_1g1,max_delays_ns,0.909
bisf_slice_1g1,period_ns,0.909
bisf_slice_1g1,power_mw,66.3912
bisf_slice_1g1,setup_slack_ns,0
bisf_slice_1g1,synth_cells,42672
bisf_slice_1g1,timed_endpoints,58845
bisf_slice_1g1,wire_length_um,503421
bisf_slice_1g1_spec,bench_bist_cycles,5155
bisf_slice_1g1_spec,bench_bist_macros_passed,88
bisf_slice_1g1_spec,bench_miss_latency_cycles,12
bisf_slice_1g1_spec,bench_miss_write_gbps,32
bisf_slice_1g1_spec,bench_one_slice_write_gbps,16
bisf_slice_1g1_spec,bench_seq_write_gbps,32
bisf_slice_1g1_spec,bench_snoop_round_trip_cycles,249
bisf_slice_1g1_spec,bench_snoop_write_gbps,32
bisf_slice_1g1_spec,bench_stride4k_write_gbps,32
bisf_slice_1g1_spec,cell_area_um2,7746.15
bisf_slice_1g1_spec,core_area_um2,26027.6
bisf_slice_1g1_spec,die_area_um2,26590
bisf_slice_1g1_spec,excepted_endpoints,276
bisf_slice_1g1_spec,exceptions,11
bisf_slice_1g1_spec,hold_slack_ns,0.006297
bisf_slice_1g1_spec,max_delays_ns,1
bisf_slice_1g1_spec,period_ns,1
bisf_slice_1g1_spec,power_mw,62.5603
bisf_slice_1g1_spec,setup_slack_ns,0
bisf_slice_1g1_spec,synth_cells,42672
bisf_slice_1g1_spec,timed_endpoints,58845
bisf_slice_1g1_spec,wire_length_um,503421
bisf_top,bench_bist_cycles,5155
bisf_top,bench_bist_macros_passed,88
bisf_top,bench_miss_latency_cycles,12
bisf_top,bench_miss_write_gbps,32
bisf_top,bench_one_slice_write_gbps,16
bisf_top,bench_seq_write_gbps,32
bisf_top,bench_snoop_round_trip_cycles,249
bisf_top,bench_snoop_write_gbps,32
bisf_top,bench_stride4k_write_gbps,32
bisf_top,cell_area_um2,6835.66
bisf_top,core_area_um2,297677
bisf_top,die_area_um2,298715
bisf_top,excepted_endpoints,577
bisf_top,exceptions,18
bisf_top,hold_slack_ns,0.005465
bisf_top,max_delays_ns,1
bisf_top,period_ns,1
bisf_top,power_mw,526.73
bisf_top,setup_slack_ns,0.012625
bisf_top,synth_cells,11447
bisf_top,timed_endpoints,44516
bisf_top,wire_length_um,1.66371e+06
bisf_top_1g1,bench_bist_cycles,5155
bisf_top_1g1,bench_bist_macros_passed,88
bisf_top_1g1,bench_miss_latency_cycles,12
bisf_top_1g1,bench_miss_write_gbps,35.204
bisf_top_1g1,bench_one_slice_write_gbps,17.602
bisf_top_1g1,bench_seq_write_gbps,35.204
bisf_top_1g1,bench_snoop_round_trip_cycles,249
bisf_top_1g1,bench_snoop_write_gbps,35.204
bisf_top_1g1,bench_stride4k_write_gbps,35.204
bisf_top_1g1,cell_area_um2,6530.28
bisf_top_1g1,core_area_um2,297677
bisf_top_1g1,die_area_um2,298715
bisf_top_1g1,excepted_endpoints,817
bisf_top_1g1,exceptions,20
bisf_top_1g1,hold_slack_ns,0.014077
bisf_top_1g1,max_delays_ns,0.909
bisf_top_1g1,multicycles,3
bisf_top_1g1,period_ns,0.909
bisf_top_1g1,power_mw,555.563
bisf_top_1g1,setup_slack_ns,0.006168
bisf_top_1g1,synth_cells,11439
bisf_top_1g1,timed_endpoints,44510
bisf_top_1g1,wire_length_um,1.58362e+06
bisf_top_1g1_spec,bench_bist_cycles,5155
bisf_top_1g1_spec,bench_bist_macros_passed,88
bisf_top_1g1_spec,bench_miss_latency_cycles,12
bisf_top_1g1_spec,bench_miss_write_gbps,32
bisf_top_1g1_spec,bench_one_slice_write_gbps,16
bisf_top_1g1_spec,bench_seq_write_gbps,32
bisf_top_1g1_spec,bench_snoop_round_trip_cycles,249
bisf_top_1g1_spec,bench_snoop_write_gbps,32
bisf_top_1g1_spec,bench_stride4k_write_gbps,32
bisf_top_1g1_spec,cell_area_um2,6530.28
bisf_top_1g1_spec,core_area_um2,297677
bisf_top_1g1_spec,die_area_um2,298715
bisf_top_1g1_spec,excepted_endpoints,817
bisf_top_1g1_spec,exceptions,20
bisf_top_1g1_spec,hold_slack_ns,0.014077
bisf_top_1g1_spec,max_delays_ns,1
bisf_top_1g1_spec,multicycles,3
bisf_top_1g1_spec,period_ns,1
bisf_top_1g1_spec,power_mw,524.954
bisf_top_1g1_spec,setup_slack_ns,0.097168
bisf_top_1g1_spec,synth_cells,11439
bisf_top_1g1_spec,timed_endpoints,44510
bisf_top_1g1_spec,wire_length_um,1.58362e+06
