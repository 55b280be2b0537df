name,figure,value
match_lane,bench_beats_per_cycle,1
match_lane,bench_collide_beats_per_cycle,1
match_lane,bench_latency_cycles,10
match_lane,bench_records_beats_per_cycle,1
match_lane,cell_area_um2,2293.67
match_lane,core_area_um2,16239.8
match_lane,die_area_um2,16800.8
match_lane,excepted_endpoints,6
match_lane,exceptions,3
match_lane,hold_slack_ns,0.007268
match_lane,period_ns,0.937
match_lane,power_mw,30.1072
match_lane,setup_slack_ns,0.034932
match_lane,synth_cells,12294
match_lane,timed_endpoints,13832
match_lane,wire_length_um,241810
match_lane_1133,bench_beats_per_cycle,1
match_lane_1133,bench_collide_beats_per_cycle,1
match_lane_1133,bench_latency_cycles,10
match_lane_1133,bench_records_beats_per_cycle,1
match_lane_1133,cell_area_um2,2293.67
match_lane_1133,core_area_um2,16239.8
match_lane_1133,die_area_um2,16800.8
match_lane_1133,excepted_endpoints,6
match_lane_1133,exceptions,3
match_lane_1133,hold_slack_ns,0.007268
match_lane_1133,period_ns,0.882
match_lane_1133,power_mw,31.8762
match_lane_1133,setup_slack_ns,0.032578
match_lane_1133,synth_cells,12294
match_lane_1133,timed_endpoints,13832
match_lane_1133,wire_length_um,241810
string_match_unit,bench_beats_per_cycle,1
string_match_unit,bench_collide_beats_per_cycle,1
string_match_unit,bench_latency_cycles,10
string_match_unit,bench_records_beats_per_cycle,1
string_match_unit,cell_area_um2,6500.71
string_match_unit,core_area_um2,215405
string_match_unit,die_area_um2,218240
string_match_unit,excepted_endpoints,564
string_match_unit,exceptions,26
string_match_unit,hold_slack_ns,0.006928
string_match_unit,max_delays_ns,0.937
string_match_unit,period_ns,0.937
string_match_unit,power_mw,254.564
string_match_unit,setup_slack_ns,0.047591
string_match_unit,synth_cells,21983
string_match_unit,throughput_gbps,273.212
string_match_unit,timed_endpoints,55882
string_match_unit,wire_length_um,599058
string_match_unit_1133,bench_beats_per_cycle,1
string_match_unit_1133,bench_collide_beats_per_cycle,1
string_match_unit_1133,bench_latency_cycles,10
string_match_unit_1133,bench_records_beats_per_cycle,1
string_match_unit_1133,cell_area_um2,6500.71
string_match_unit_1133,core_area_um2,215405
string_match_unit_1133,die_area_um2,218240
string_match_unit_1133,excepted_endpoints,564
string_match_unit_1133,exceptions,26
string_match_unit_1133,hold_slack_ns,0.006928
string_match_unit_1133,max_delays_ns,0.882
string_match_unit_1133,period_ns,0.882
string_match_unit_1133,power_mw,269.391
string_match_unit_1133,setup_slack_ns,0.019591
string_match_unit_1133,synth_cells,21983
string_match_unit_1133,throughput_gbps,290.249
string_match_unit_1133,timed_endpoints,55882
string_match_unit_1133,wire_length_um,599058
