name,figure,value
ashtabula,bench_frame_latency_spread_cycles,0
ashtabula,bench_hypothesis_cycles,9
ashtabula,bench_lane_latency_ns,51.011
ashtabula,cell_area_um2,16801.4
ashtabula,core_area_um2,45860.3
ashtabula,die_area_um2,48168.7
ashtabula,excepted_endpoints,36884
ashtabula,exceptions,21
ashtabula,hold_slack_ns,0.002248
ashtabula,max_delays_ns,1.5042
ashtabula,period_ns,0.9042
ashtabula,power_mw,68.8241
ashtabula,setup_slack_ns,0.008535
ashtabula,synth_cells,91259
ashtabula,timed_endpoints,92461
ashtabula,wire_length_um,677316
