name,figure,value
engine,bench_cycles,20701
engine,bench_header_completion_interval_cycles,1.792
engine,bench_header_interval_cycles,1.793
engine,bench_header_interval_with_fill_cycles,1.794
engine,bench_throughput_bucket1_share,0.333
engine,bench_throughput_bucket2_share,0.333
engine,bench_throughput_bucket3_share,0.333
engine,bench_throughput_deepest_bucket,3
engine,bench_throughput_deepest_match_entry,12
engine,bench_virus_window_completions,212
engine,bench_virus_window_end_ns,21992.8
engine,bench_virus_window_headers,204
engine,bench_virus_window_host_operations,163
engine,bench_virus_window_start_ns,17548.8
engine,cell_area_um2,4945.7
engine,core_area_um2,180213
engine,die_area_um2,184004
engine,excepted_endpoints,5164
engine,exceptions,10
engine,hold_slack_ns,0.011454
engine,max_delays_ns,11.111
engine,period_ns,1.111
engine,power_mw,108.456
engine,setup_slack_ns,0.036483
engine,synth_cells,22837
engine,timed_endpoints,37701
engine,wire_length_um,664008
lane,bench_bucket3_accepted_interval_cycles,1.416
lane,bench_bucket3_any_share,0.125
lane,bench_bucket3_bucket1_share,0
lane,bench_bucket3_bucket2_share,0
lane,bench_bucket3_bucket3_share,1
lane,bench_bucket3_completed_interval_cycles,1.415
lane,bench_bucket3_deepest_bucket,3
lane,bench_bucket3_lane0_share,0.253
lane,bench_bucket3_lane1_share,0.249
lane,bench_bucket3_lane2_share,0.251
lane,bench_bucket3_lane3_share,0.247
lane,bench_bucket3_window_buckets_max,41
lane,bench_bucket3_window_buckets_min,13
lane,bench_bucket3_window_entries_max,162
lane,bench_bucket3_window_entries_min,52
lane,bench_bucket3_window_headers,615
lane,bench_cycles,20746
lane,bench_header_interval_cycles,1.354
lane,bench_mix_accepted_interval_cycles,1.353
lane,bench_mix_any_share,0.125
lane,bench_mix_bucket1_share,0.333
lane,bench_mix_bucket2_share,0.333
lane,bench_mix_bucket3_share,0.333
lane,bench_mix_completed_interval_cycles,1.354
lane,bench_mix_deepest_bucket,3
lane,bench_mix_lane0_share,0.253
lane,bench_mix_lane1_share,0.249
lane,bench_mix_lane2_share,0.253
lane,bench_mix_lane3_share,0.246
lane,bench_mix_window_buckets_max,41
lane,bench_mix_window_buckets_min,12
lane,bench_mix_window_entries_max,154
lane,bench_mix_window_entries_min,43
lane,bench_mix_window_headers,615
lane,bench_occupancy_accepted_interval_cycles,1.552
lane,bench_occupancy_any_share,0.125
lane,bench_occupancy_bucket1_share,0.333
lane,bench_occupancy_bucket2_share,0.333
lane,bench_occupancy_bucket3_share,0.333
lane,bench_occupancy_completed_interval_cycles,1.615
lane,bench_occupancy_deepest_bucket,3
lane,bench_occupancy_lane0_share,0.263
lane,bench_occupancy_lane1_share,0.242
lane,bench_occupancy_lane2_share,0.237
lane,bench_occupancy_lane3_share,0.258
lane,bench_occupancy_window_buckets_max,60
lane,bench_occupancy_window_buckets_min,50
lane,bench_occupancy_window_entries_max,232
lane,bench_occupancy_window_entries_min,198
lane,bench_occupancy_window_headers,192
lane,bench_same_key_accepted_interval_cycles,1.636
lane,bench_same_key_any_share,0.125
lane,bench_same_key_bucket1_share,0.457
lane,bench_same_key_bucket2_share,0.333
lane,bench_same_key_bucket3_share,0.21
lane,bench_same_key_completed_interval_cycles,1.621
lane,bench_same_key_deepest_bucket,3
lane,bench_same_key_lane0_share,0.253
lane,bench_same_key_lane1_share,0.255
lane,bench_same_key_lane2_share,0.242
lane,bench_same_key_lane3_share,0.25
lane,bench_same_key_window_buckets_max,42
lane,bench_same_key_window_buckets_min,12
lane,bench_same_key_window_entries_max,161
lane,bench_same_key_window_entries_min,41
lane,bench_same_key_window_headers,615
lane,bench_virus_window_completions,205
lane,bench_virus_window_end_ns,21877.3
lane,bench_virus_window_headers,204
lane,bench_virus_window_host_operations,163
lane,bench_virus_window_start_ns,17433.3
lane,cell_area_um2,6858.46
lane,core_area_um2,24120.2
lane,die_area_um2,24805.6
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.01204
lane,period_ns,1.111
lane,power_mw,21.5124
lane,setup_slack_ns,0.037151
lane,synth_cells,37883
lane,timed_endpoints,51045
lane,wire_length_um,484776
