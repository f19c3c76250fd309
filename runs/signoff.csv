name,figure,value
rtmr,bench_cycles,12170
rtmr,bench_latency_cycles,15
rtmr,bench_link_gbps,48
rtmr,cell_area_um2,1487.77
rtmr,core_area_um2,35250.9
rtmr,die_area_um2,35668.5
rtmr,excepted_endpoints,2442
rtmr,exceptions,9
rtmr,hold_slack_ns,0.014162
rtmr,max_delays_ns,11.7776
rtmr,period_ns,0.8888
rtmr,power_mw,191.028
rtmr,setup_slack_ns,0.051336
rtmr,synth_cells,8248
rtmr,timed_endpoints,8492
rtmr,wire_length_um,56224.8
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
