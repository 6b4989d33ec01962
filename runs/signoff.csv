name,figure,value
engine,bench_bucket3_accepted_interval_cycles,1.395
engine,bench_bucket3_any_share,0.125
engine,bench_bucket3_bucket1_share,0
engine,bench_bucket3_bucket2_share,0
engine,bench_bucket3_bucket3_share,1
engine,bench_bucket3_completed_interval_cycles,1.38
engine,bench_bucket3_deepest_bucket,3
engine,bench_bucket3_lane0_share,0.251
engine,bench_bucket3_lane1_share,0.249
engine,bench_bucket3_lane2_share,0.251
engine,bench_bucket3_lane3_share,0.249
engine,bench_bucket3_window_buckets_max,41
engine,bench_bucket3_window_buckets_min,14
engine,bench_bucket3_window_entries_max,161
engine,bench_bucket3_window_entries_min,52
engine,bench_bucket3_window_headers,615
engine,bench_cycles,20746
engine,bench_header_interval_cycles,1.325
engine,bench_mix_accepted_interval_cycles,1.317
engine,bench_mix_any_share,0.125
engine,bench_mix_bucket1_share,0.333
engine,bench_mix_bucket2_share,0.333
engine,bench_mix_bucket3_share,0.333
engine,bench_mix_completed_interval_cycles,1.325
engine,bench_mix_deepest_bucket,3
engine,bench_mix_lane0_share,0.251
engine,bench_mix_lane1_share,0.245
engine,bench_mix_lane2_share,0.251
engine,bench_mix_lane3_share,0.253
engine,bench_mix_window_buckets_max,42
engine,bench_mix_window_buckets_min,12
engine,bench_mix_window_entries_max,159
engine,bench_mix_window_entries_min,42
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
engine,bench_same_key_accepted_interval_cycles,1.455
engine,bench_same_key_any_share,0.125
engine,bench_same_key_bucket1_share,0.424
engine,bench_same_key_bucket2_share,0.405
engine,bench_same_key_bucket3_share,0.171
engine,bench_same_key_completed_interval_cycles,1.46
engine,bench_same_key_deepest_bucket,3
engine,bench_same_key_lane0_share,0.25
engine,bench_same_key_lane1_share,0.251
engine,bench_same_key_lane2_share,0.254
engine,bench_same_key_lane3_share,0.245
engine,bench_same_key_window_buckets_max,41
engine,bench_same_key_window_buckets_min,9
engine,bench_same_key_window_entries_max,155
engine,bench_same_key_window_entries_min,35
engine,bench_same_key_window_headers,615
engine,bench_virus_window_completions,205
engine,bench_virus_window_end_ns,21877.3
engine,bench_virus_window_headers,204
engine,bench_virus_window_host_operations,163
engine,bench_virus_window_start_ns,17433.3
engine,cell_area_um2,7420.14
engine,core_area_um2,180213
engine,die_area_um2,184004
engine,excepted_endpoints,5168
engine,exceptions,10
engine,hold_slack_ns,0.013465
engine,max_delays_ns,11.111
engine,period_ns,1.111
engine,power_mw,113.115
engine,setup_slack_ns,0.033089
engine,synth_cells,36743
engine,timed_endpoints,54767
engine,wire_length_um,776961
lane,bench_bucket3_accepted_interval_cycles,1.395
lane,bench_bucket3_any_share,0.125
lane,bench_bucket3_bucket1_share,0
lane,bench_bucket3_bucket2_share,0
lane,bench_bucket3_bucket3_share,1
lane,bench_bucket3_completed_interval_cycles,1.38
lane,bench_bucket3_deepest_bucket,3
lane,bench_bucket3_lane0_share,0.251
lane,bench_bucket3_lane1_share,0.249
lane,bench_bucket3_lane2_share,0.251
lane,bench_bucket3_lane3_share,0.249
lane,bench_bucket3_window_buckets_max,41
lane,bench_bucket3_window_buckets_min,14
lane,bench_bucket3_window_entries_max,161
lane,bench_bucket3_window_entries_min,52
lane,bench_bucket3_window_headers,615
lane,bench_cycles,20746
lane,bench_header_interval_cycles,1.325
lane,bench_mix_accepted_interval_cycles,1.317
lane,bench_mix_any_share,0.125
lane,bench_mix_bucket1_share,0.333
lane,bench_mix_bucket2_share,0.333
lane,bench_mix_bucket3_share,0.333
lane,bench_mix_completed_interval_cycles,1.325
lane,bench_mix_deepest_bucket,3
lane,bench_mix_lane0_share,0.251
lane,bench_mix_lane1_share,0.245
lane,bench_mix_lane2_share,0.251
lane,bench_mix_lane3_share,0.253
lane,bench_mix_window_buckets_max,42
lane,bench_mix_window_buckets_min,12
lane,bench_mix_window_entries_max,159
lane,bench_mix_window_entries_min,42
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
lane,bench_same_key_accepted_interval_cycles,1.455
lane,bench_same_key_any_share,0.125
lane,bench_same_key_bucket1_share,0.424
lane,bench_same_key_bucket2_share,0.405
lane,bench_same_key_bucket3_share,0.171
lane,bench_same_key_completed_interval_cycles,1.46
lane,bench_same_key_deepest_bucket,3
lane,bench_same_key_lane0_share,0.25
lane,bench_same_key_lane1_share,0.251
lane,bench_same_key_lane2_share,0.254
lane,bench_same_key_lane3_share,0.245
lane,bench_same_key_window_buckets_max,41
lane,bench_same_key_window_buckets_min,9
lane,bench_same_key_window_entries_max,155
lane,bench_same_key_window_entries_min,35
lane,bench_same_key_window_headers,615
lane,bench_virus_window_completions,205
lane,bench_virus_window_end_ns,21877.3
lane,bench_virus_window_headers,204
lane,bench_virus_window_host_operations,163
lane,bench_virus_window_start_ns,17433.3
lane,cell_area_um2,6919.38
lane,core_area_um2,24120.2
lane,die_area_um2,24805.6
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.009887
lane,period_ns,1.111
lane,power_mw,21.4886
lane,setup_slack_ns,0.040367
lane,synth_cells,38001
lane,timed_endpoints,51045
lane,wire_length_um,491580
