name,figure,value
rtmr,bench_cycles,12170
rtmr,bench_latency_cycles,15
rtmr,bench_link_gbps,48
rtmr,cell_area_um2,1537.52
rtmr,core_area_um2,35250.9
rtmr,die_area_um2,35668.5
rtmr,excepted_endpoints,2448
rtmr,exceptions,9
rtmr,hold_slack_ns,0.013173
rtmr,max_delays_ns,11.7776
rtmr,period_ns,0.8888
rtmr,power_mw,191.106
rtmr,setup_slack_ns,0.072901
rtmr,synth_cells,8359
rtmr,timed_endpoints,8504
rtmr,wire_length_um,58865.5
rxport,bench_cycles,12170
rxport,bench_latency_cycles,15
rxport,bench_link_gbps,48
rxport,cell_area_um2,3427.01
rxport,core_area_um2,6652.56
rxport,die_area_um2,6907.42
rxport,excepted_endpoints,0
rxport,exceptions,2
rxport,hold_slack_ns,0.010044
rxport,period_ns,0.8888
rxport,power_mw,37.9441
rxport,setup_slack_ns,0.084003
rxport,synth_cells,20357
rxport,timed_endpoints,15780
rxport,wire_length_um,94377.9
