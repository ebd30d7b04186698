name,figure,value
parkes_ctu,bench_cycles,40329
parkes_ctu,bench_event_interval_cycles,37
parkes_ctu,bench_latency_cycles,72.4
parkes_ctu,bench_mac_lanes,8
parkes_ctu,cell_area_um2,9023.26
parkes_ctu,core_area_um2,19943.2
parkes_ctu,die_area_um2,20561.8
parkes_ctu,event_interval_lane_cycles,296
parkes_ctu,excepted_endpoints,9398
parkes_ctu,exceptions,20
parkes_ctu,hold_slack_ns,0.006975
parkes_ctu,max_delays_ns,1
parkes_ctu,period_ns,1
parkes_ctu,power_mw,26.9853
parkes_ctu,setup_slack_ns,0.029479
parkes_ctu,synth_cells,44368
parkes_ctu,timed_endpoints,53236
parkes_ctu,wire_length_um,334392
