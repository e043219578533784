name,figure,value
ubedal_cse,bench_candidate_latency_cycles,863
ubedal_cse,bench_candidate_latency_cycles_rate25,863
ubedal_cse,bench_lane_offset_cycles,32
ubedal_cse,bench_lane_offset_cycles_rate25,32
ubedal_cse,bench_transform_cycles,225
ubedal_cse,bench_transform_cycles_rate25,225
ubedal_cse,cell_area_um2,13664.2
ubedal_cse,core_area_um2,25757
ubedal_cse,die_area_um2,26469.7
ubedal_cse,excepted_endpoints,2840
ubedal_cse,exceptions,16
ubedal_cse,hold_slack_ns,0.010233
ubedal_cse,max_delays_ns,0.741
ubedal_cse,period_ns,0.741
ubedal_cse,power_mw,107.876
ubedal_cse,setup_slack_ns,0.044597
ubedal_cse,synth_cells,74352
ubedal_cse,timed_endpoints,67122
ubedal_cse,wire_length_um,551467
ubedal_cse-1500,bench_candidate_latency_cycles,863
ubedal_cse-1500,bench_candidate_latency_cycles_rate25,863
ubedal_cse-1500,bench_lane_offset_cycles,32
ubedal_cse-1500,bench_lane_offset_cycles_rate25,32
ubedal_cse-1500,bench_transform_cycles,225
ubedal_cse-1500,bench_transform_cycles_rate25,225
ubedal_cse-1500,cell_area_um2,13664.2
ubedal_cse-1500,core_area_um2,25757
ubedal_cse-1500,die_area_um2,26469.7
ubedal_cse-1500,excepted_endpoints,2840
ubedal_cse-1500,exceptions,16
ubedal_cse-1500,hold_slack_ns,0.010233
ubedal_cse-1500,max_delays_ns,0.667
ubedal_cse-1500,period_ns,0.667
ubedal_cse-1500,power_mw,116.686
ubedal_cse-1500,setup_slack_ns,0.008486
ubedal_cse-1500,synth_cells,74352
ubedal_cse-1500,timed_endpoints,67122
ubedal_cse-1500,wire_length_um,551467
ubedal_cse-saturated,bench_candidate_latency_cycles,863
ubedal_cse-saturated,bench_candidate_latency_cycles_rate25,863
ubedal_cse-saturated,bench_lane_offset_cycles,32
ubedal_cse-saturated,bench_lane_offset_cycles_rate25,32
ubedal_cse-saturated,bench_transform_cycles,225
ubedal_cse-saturated,bench_transform_cycles_rate25,225
ubedal_cse-saturated,cell_area_um2,13625
ubedal_cse-saturated,core_area_um2,25757
ubedal_cse-saturated,die_area_um2,26469.7
ubedal_cse-saturated,excepted_endpoints,2840
ubedal_cse-saturated,exceptions,16
ubedal_cse-saturated,hold_slack_ns,0.010128
ubedal_cse-saturated,max_delays_ns,0.741
ubedal_cse-saturated,period_ns,0.741
ubedal_cse-saturated,power_mw,105.491
ubedal_cse-saturated,setup_slack_ns,0.02504
ubedal_cse-saturated,synth_cells,71593
ubedal_cse-saturated,timed_endpoints,67122
ubedal_cse-saturated,wire_length_um,549737
