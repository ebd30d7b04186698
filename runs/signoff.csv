name,figure,value
parkes_ctu,bench_cycles,40329
parkes_ctu,bench_event_interval_cycles,37
parkes_ctu,bench_latency_cycles,72.4
parkes_ctu,bench_mac_lanes,8
parkes_ctu,cell_area_um2,9287.36
parkes_ctu,core_area_um2,19943.2
parkes_ctu,die_area_um2,20561.8
parkes_ctu,event_interval_lane_cycles,296
parkes_ctu,excepted_endpoints,9270
parkes_ctu,exceptions,20
parkes_ctu,hold_slack_ns,0.004904
parkes_ctu,max_delays_ns,1
parkes_ctu,period_ns,1
parkes_ctu,power_mw,24.6006
parkes_ctu,setup_slack_ns,0.193817
parkes_ctu,synth_cells,47153
parkes_ctu,timed_endpoints,50904
parkes_ctu,wire_length_um,357320
parkes_ctu_1200,bench_cycles,48063
parkes_ctu_1200,bench_event_interval_cycles,37
parkes_ctu_1200,bench_latency_cycles,73
parkes_ctu_1200,bench_mac_lanes,8
parkes_ctu_1200,cell_area_um2,9287.36
parkes_ctu_1200,core_area_um2,19943.2
parkes_ctu_1200,die_area_um2,20561.8
parkes_ctu_1200,event_interval_lane_cycles,296
parkes_ctu_1200,excepted_endpoints,9270
parkes_ctu_1200,exceptions,20
parkes_ctu_1200,hold_slack_ns,0.004904
parkes_ctu_1200,max_delays_ns,0.8333
parkes_ctu_1200,period_ns,0.8333
parkes_ctu_1200,power_mw,28.3459
parkes_ctu_1200,setup_slack_ns,0.039586
parkes_ctu_1200,synth_cells,47153
parkes_ctu_1200,timed_endpoints,50904
parkes_ctu_1200,wire_length_um,357320
parkes_ctu_mac12,bench_cycles,40329
parkes_ctu_mac12,bench_event_interval_cycles,27.49
parkes_ctu_mac12,bench_latency_cycles,60.4
parkes_ctu_mac12,bench_mac_lanes,12
parkes_ctu_mac12,cell_area_um2,9734.98
parkes_ctu_mac12,core_area_um2,20979.4
parkes_ctu_mac12,die_area_um2,21613.8
parkes_ctu_mac12,event_interval_lane_cycles,329.88
parkes_ctu_mac12,excepted_endpoints,9282
parkes_ctu_mac12,exceptions,20
parkes_ctu_mac12,hold_slack_ns,0.01033
parkes_ctu_mac12,max_delays_ns,1
parkes_ctu_mac12,period_ns,1
parkes_ctu_mac12,power_mw,25.4676
parkes_ctu_mac12,setup_slack_ns,0.028712
parkes_ctu_mac12,synth_cells,50247
parkes_ctu_mac12,timed_endpoints,52554
parkes_ctu_mac12,wire_length_um,385621
