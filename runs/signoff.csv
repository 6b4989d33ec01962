name,figure,value
engine,bench_bucket3_accepted_interval_cycles,1.387
engine,bench_bucket3_any_share,0.125
engine,bench_bucket3_bucket1_share,0
engine,bench_bucket3_bucket2_share,0
engine,bench_bucket3_bucket3_share,1
engine,bench_bucket3_completed_interval_cycles,1.385
engine,bench_bucket3_deepest_bucket,3
engine,bench_bucket3_lane0_share,0.25
engine,bench_bucket3_lane1_share,0.246
engine,bench_bucket3_lane2_share,0.254
engine,bench_bucket3_lane3_share,0.25
engine,bench_bucket3_window_buckets_max,41
engine,bench_bucket3_window_buckets_min,14
engine,bench_bucket3_window_entries_max,161
engine,bench_bucket3_window_entries_min,51
engine,bench_bucket3_window_headers,615
engine,bench_cycles,20746
engine,bench_header_interval_cycles,1.298
engine,bench_mix_accepted_interval_cycles,1.293
engine,bench_mix_any_share,0.125
engine,bench_mix_bucket1_share,0.333
engine,bench_mix_bucket2_share,0.333
engine,bench_mix_bucket3_share,0.333
engine,bench_mix_completed_interval_cycles,1.298
engine,bench_mix_deepest_bucket,3
engine,bench_mix_lane0_share,0.253
engine,bench_mix_lane1_share,0.249
engine,bench_mix_lane2_share,0.25
engine,bench_mix_lane3_share,0.249
engine,bench_mix_window_buckets_max,41
engine,bench_mix_window_buckets_min,12
engine,bench_mix_window_entries_max,153
engine,bench_mix_window_entries_min,43
engine,bench_mix_window_headers,615
engine,bench_occupancy_accepted_interval_cycles,1.516
engine,bench_occupancy_any_share,0.125
engine,bench_occupancy_bucket1_share,0.333
engine,bench_occupancy_bucket2_share,0.333
engine,bench_occupancy_bucket3_share,0.333
engine,bench_occupancy_completed_interval_cycles,1.568
engine,bench_occupancy_deepest_bucket,3
engine,bench_occupancy_lane0_share,0.258
engine,bench_occupancy_lane1_share,0.254
engine,bench_occupancy_lane2_share,0.254
engine,bench_occupancy_lane3_share,0.233
engine,bench_occupancy_window_buckets_max,60
engine,bench_occupancy_window_buckets_min,51
engine,bench_occupancy_window_entries_max,232
engine,bench_occupancy_window_entries_min,198
engine,bench_occupancy_window_headers,192
engine,bench_same_key_accepted_interval_cycles,1.395
engine,bench_same_key_any_share,0.125
engine,bench_same_key_bucket1_share,0.341
engine,bench_same_key_bucket2_share,0.436
engine,bench_same_key_bucket3_share,0.223
engine,bench_same_key_completed_interval_cycles,1.413
engine,bench_same_key_deepest_bucket,3
engine,bench_same_key_lane0_share,0.249
engine,bench_same_key_lane1_share,0.247
engine,bench_same_key_lane2_share,0.257
engine,bench_same_key_lane3_share,0.247
engine,bench_same_key_window_buckets_max,40
engine,bench_same_key_window_buckets_min,11
engine,bench_same_key_window_entries_max,154
engine,bench_same_key_window_entries_min,38
engine,bench_same_key_window_headers,615
engine,bench_virus_window_completions,205
engine,bench_virus_window_end_ns,21877.3
engine,bench_virus_window_headers,204
engine,bench_virus_window_host_operations,163
engine,bench_virus_window_start_ns,17433.3
engine,cell_area_um2,7455.89
engine,core_area_um2,180213
engine,die_area_um2,184004
engine,excepted_endpoints,5164
engine,exceptions,10
engine,hold_slack_ns,0.012067
engine,max_delays_ns,11.111
engine,period_ns,1.111
engine,power_mw,27.1356
engine,setup_slack_ns,0.032468
engine,synth_cells,37694
engine,timed_endpoints,54765
engine,wire_length_um,768108
lane,bench_bucket3_accepted_interval_cycles,1.387
lane,bench_bucket3_any_share,0.125
lane,bench_bucket3_bucket1_share,0
lane,bench_bucket3_bucket2_share,0
lane,bench_bucket3_bucket3_share,1
lane,bench_bucket3_completed_interval_cycles,1.385
lane,bench_bucket3_deepest_bucket,3
lane,bench_bucket3_lane0_share,0.25
lane,bench_bucket3_lane1_share,0.246
lane,bench_bucket3_lane2_share,0.254
lane,bench_bucket3_lane3_share,0.25
lane,bench_bucket3_window_buckets_max,41
lane,bench_bucket3_window_buckets_min,14
lane,bench_bucket3_window_entries_max,161
lane,bench_bucket3_window_entries_min,51
lane,bench_bucket3_window_headers,615
lane,bench_cycles,20746
lane,bench_header_interval_cycles,1.298
lane,bench_mix_accepted_interval_cycles,1.293
lane,bench_mix_any_share,0.125
lane,bench_mix_bucket1_share,0.333
lane,bench_mix_bucket2_share,0.333
lane,bench_mix_bucket3_share,0.333
lane,bench_mix_completed_interval_cycles,1.298
lane,bench_mix_deepest_bucket,3
lane,bench_mix_lane0_share,0.253
lane,bench_mix_lane1_share,0.249
lane,bench_mix_lane2_share,0.25
lane,bench_mix_lane3_share,0.249
lane,bench_mix_window_buckets_max,41
lane,bench_mix_window_buckets_min,12
lane,bench_mix_window_entries_max,153
lane,bench_mix_window_entries_min,43
lane,bench_mix_window_headers,615
lane,bench_occupancy_accepted_interval_cycles,1.516
lane,bench_occupancy_any_share,0.125
lane,bench_occupancy_bucket1_share,0.333
lane,bench_occupancy_bucket2_share,0.333
lane,bench_occupancy_bucket3_share,0.333
lane,bench_occupancy_completed_interval_cycles,1.568
lane,bench_occupancy_deepest_bucket,3
lane,bench_occupancy_lane0_share,0.258
lane,bench_occupancy_lane1_share,0.254
lane,bench_occupancy_lane2_share,0.254
lane,bench_occupancy_lane3_share,0.233
lane,bench_occupancy_window_buckets_max,60
lane,bench_occupancy_window_buckets_min,51
lane,bench_occupancy_window_entries_max,232
lane,bench_occupancy_window_entries_min,198
lane,bench_occupancy_window_headers,192
lane,bench_same_key_accepted_interval_cycles,1.395
lane,bench_same_key_any_share,0.125
lane,bench_same_key_bucket1_share,0.341
lane,bench_same_key_bucket2_share,0.436
lane,bench_same_key_bucket3_share,0.223
lane,bench_same_key_completed_interval_cycles,1.413
lane,bench_same_key_deepest_bucket,3
lane,bench_same_key_lane0_share,0.249
lane,bench_same_key_lane1_share,0.247
lane,bench_same_key_lane2_share,0.257
lane,bench_same_key_lane3_share,0.247
lane,bench_same_key_window_buckets_max,40
lane,bench_same_key_window_buckets_min,11
lane,bench_same_key_window_entries_max,154
lane,bench_same_key_window_entries_min,38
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
