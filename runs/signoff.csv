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
lane,bench_cycles,20701
lane,bench_header_completion_interval_cycles,1.792
lane,bench_header_interval_cycles,1.793
lane,bench_header_interval_with_fill_cycles,1.794
lane,bench_throughput_bucket1_share,0.333
lane,bench_throughput_bucket2_share,0.333
lane,bench_throughput_bucket3_share,0.333
lane,bench_throughput_deepest_bucket,3
lane,bench_throughput_deepest_match_entry,12
lane,bench_virus_window_completions,212
lane,bench_virus_window_end_ns,21992.8
lane,bench_virus_window_headers,204
lane,bench_virus_window_host_operations,163
lane,bench_virus_window_start_ns,17548.8
lane,cell_area_um2,6735.74
lane,core_area_um2,24120.2
lane,die_area_um2,24805.6
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005437
lane,period_ns,1.111
lane,power_mw,21.2769
lane,setup_slack_ns,0.038979
lane,synth_cells,36996
lane,timed_endpoints,50745
lane,wire_length_um,472635
