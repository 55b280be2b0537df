name,figure,value
match_lane,bench_beats_per_cycle,1
match_lane,bench_collide_beats_per_cycle,1
match_lane,bench_latency_cycles,10
match_lane,bench_records_beats_per_cycle,1
match_lane,cell_area_um2,2436.86
match_lane,core_area_um2,16239.8
match_lane,die_area_um2,16800.8
match_lane,excepted_endpoints,6
match_lane,exceptions,3
match_lane,hold_slack_ns,0.004921
match_lane,period_ns,0.937
match_lane,power_mw,30.2983
match_lane,setup_slack_ns,0.050015
match_lane,synth_cells,12291
match_lane,timed_endpoints,13832
match_lane,wire_length_um,248807
