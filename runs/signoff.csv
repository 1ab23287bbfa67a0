name,figure,value
match_partition,bench_cycles_per_event,16
match_partition,bench_first_match_cycles,24
match_partition,bench_heavy_repeats_cycles_per_event,10.5
match_partition,bench_lanes,4
match_partition,bench_layout_a_cycles_per_event,16
match_partition,bench_layout_b_cycles_per_event,16
match_partition,bench_layout_c_cycles_per_event,16
match_partition,bench_layout_d_cycles_per_event,12
match_partition,bench_malformed_after_cycles_per_event,6.837
match_partition,bench_pace_clusters_cycles_per_event,16
match_partition,bench_pace_single_words_cycles_per_event,16
match_partition,bench_rated_cycles_per_event,16
match_partition,bench_repeats_cycles_per_event,8.101
match_partition,bench_table_order_cycles_per_event,9.355
match_partition,cell_area_um2,4603.07
match_partition,core_area_um2,21921.8
match_partition,die_area_um2,23219.8
match_partition,excepted_endpoints,11994
match_partition,exceptions,5
match_partition,hold_slack_ns,0.010158
match_partition,max_delays_ns,12
match_partition,period_ns,1
match_partition,power_mw,21.4925
match_partition,setup_slack_ns,0.015003
match_partition,synth_cells,25020
match_partition,timed_endpoints,37744
match_partition,wire_length_um,305608
match_partition_lanes8,bench_cycles_per_event,8
match_partition_lanes8,bench_first_match_cycles,24
match_partition_lanes8,bench_heavy_repeats_cycles_per_event,6.618
match_partition_lanes8,bench_lanes,8
match_partition_lanes8,bench_layout_a_cycles_per_event,8
match_partition_lanes8,bench_layout_b_cycles_per_event,8
match_partition_lanes8,bench_layout_c_cycles_per_event,8
match_partition_lanes8,bench_layout_d_cycles_per_event,7.923
match_partition_lanes8,bench_malformed_after_cycles_per_event,6
match_partition_lanes8,bench_pace_clusters_cycles_per_event,8
match_partition_lanes8,bench_pace_single_words_cycles_per_event,8
match_partition_lanes8,bench_rated_cycles_per_event,8
match_partition_lanes8,bench_repeats_cycles_per_event,6
match_partition_lanes8,bench_table_order_cycles_per_event,8.675
match_partition_lanes8,cell_area_um2,5870.58
match_partition_lanes8,core_area_um2,23966.3
match_partition_lanes8,die_area_um2,25322.6
match_partition_lanes8,excepted_endpoints,16626
match_partition_lanes8,exceptions,5
match_partition_lanes8,hold_slack_ns,0.008464
match_partition_lanes8,max_delays_ns,12
match_partition_lanes8,period_ns,1
match_partition_lanes8,power_mw,23.047
match_partition_lanes8,setup_slack_ns,0.020126
match_partition_lanes8,synth_cells,30925
match_partition_lanes8,timed_endpoints,48454
match_partition_lanes8,wire_length_um,374633
matcher,bench_cycles_per_event,16
matcher,bench_first_match_cycles,24
matcher,bench_heavy_repeats_cycles_per_event,10.5
matcher,bench_lanes,4
matcher,bench_layout_a_cycles_per_event,16
matcher,bench_layout_b_cycles_per_event,16
matcher,bench_layout_c_cycles_per_event,16
matcher,bench_layout_d_cycles_per_event,12
matcher,bench_malformed_after_cycles_per_event,6.837
matcher,bench_pace_clusters_cycles_per_event,16
matcher,bench_pace_single_words_cycles_per_event,16
matcher,bench_rated_cycles_per_event,16
matcher,bench_repeats_cycles_per_event,8.101
matcher,bench_table_order_cycles_per_event,9.355
matcher,cell_area_um2,4396.98
matcher,core_area_um2,209952
matcher,die_area_um2,209952
matcher,excepted_endpoints,1150
matcher,exceptions,15
matcher,hold_slack_ns,0.017501
matcher,lane_cycles_per_event,64
matcher,max_delays_ns,6
matcher,period_ns,1
matcher,power_mw,180.525
matcher,setup_slack_ns,0.065669
matcher,synth_cells,23364
matcher,timed_endpoints,28428
matcher,wire_length_um,409592
matcher_lanes8,bench_cycles_per_event,8
matcher_lanes8,bench_first_match_cycles,24
matcher_lanes8,bench_heavy_repeats_cycles_per_event,6.618
matcher_lanes8,bench_lanes,8
matcher_lanes8,bench_layout_a_cycles_per_event,8
matcher_lanes8,bench_layout_b_cycles_per_event,8
matcher_lanes8,bench_layout_c_cycles_per_event,8
matcher_lanes8,bench_layout_d_cycles_per_event,7.923
matcher_lanes8,bench_malformed_after_cycles_per_event,6
matcher_lanes8,bench_pace_clusters_cycles_per_event,8
matcher_lanes8,bench_pace_single_words_cycles_per_event,8
matcher_lanes8,bench_rated_cycles_per_event,8
matcher_lanes8,bench_repeats_cycles_per_event,6
matcher_lanes8,bench_table_order_cycles_per_event,8.675
matcher_lanes8,cell_area_um2,5008.2
matcher_lanes8,core_area_um2,227812
matcher_lanes8,die_area_um2,227812
matcher_lanes8,excepted_endpoints,1166
matcher_lanes8,exceptions,15
matcher_lanes8,hold_slack_ns,0.019961
matcher_lanes8,lane_cycles_per_event,64
matcher_lanes8,max_delays_ns,6
matcher_lanes8,period_ns,1
matcher_lanes8,power_mw,193.792
matcher_lanes8,setup_slack_ns,0.015863
matcher_lanes8,synth_cells,26670
matcher_lanes8,timed_endpoints,30060
matcher_lanes8,wire_length_um,455762
