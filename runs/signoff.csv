name,figure,value
parkes_ctu,bench_cycles,40329
parkes_ctu,bench_event_interval_cycles,37
parkes_ctu,bench_latency_cycles,72.4
parkes_ctu,bench_mac_lanes,8
parkes_ctu,cell_area_um2,9665.84
parkes_ctu,core_area_um2,20993.4
parkes_ctu,die_area_um2,21628
parkes_ctu,event_interval_lane_cycles,296
parkes_ctu,excepted_endpoints,11256
parkes_ctu,exceptions,20
parkes_ctu,hold_slack_ns,0.006201
parkes_ctu,max_delays_ns,1
parkes_ctu,period_ns,1
parkes_ctu,power_mw,30.2758
parkes_ctu,setup_slack_ns,0.037271
parkes_ctu,synth_cells,53543
parkes_ctu,timed_endpoints,53236
parkes_ctu,wire_length_um,363920
