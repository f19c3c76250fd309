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
rtmr_b,bench_cycles,12170
rtmr_b,bench_latency_cycles,15
rtmr_b,bench_link_gbps,48
rtmr_b,cell_area_um2,1538.38
rtmr_b,core_area_um2,35250.9
rtmr_b,die_area_um2,35668.5
rtmr_b,excepted_endpoints,2448
rtmr_b,exceptions,9
rtmr_b,hold_slack_ns,0.01
rtmr_b,max_delays_ns,11.7776
rtmr_b,period_ns,0.8888
rtmr_b,power_mw,191.122
rtmr_b,setup_slack_ns,0.072901
rtmr_b,synth_cells,8359
rtmr_b,timed_endpoints,8504
rtmr_b,wire_length_um,58875
rtmr_c,bench_cycles,12170
rtmr_c,bench_latency_cycles,15
rtmr_c,bench_link_gbps,48
rtmr_c,cell_area_um2,1588.8
rtmr_c,core_area_um2,35250.9
rtmr_c,die_area_um2,35668.5
rtmr_c,excepted_endpoints,2488
rtmr_c,exceptions,9
rtmr_c,hold_slack_ns,0.009434
rtmr_c,max_delays_ns,11.7776
rtmr_c,period_ns,0.8888
rtmr_c,power_mw,191.321
rtmr_c,setup_slack_ns,0.072806
rtmr_c,synth_cells,8467
rtmr_c,timed_endpoints,8568
rtmr_c,wire_length_um,60946.6
rtmr_c1,bench_cycles,12170
rtmr_c1,bench_latency_cycles,15
rtmr_c1,bench_link_gbps,48
rtmr_c1,cell_area_um2,1588.8
rtmr_c1,core_area_um2,35250.9
rtmr_c1,die_area_um2,35668.5
rtmr_c1,excepted_endpoints,2488
rtmr_c1,exceptions,9
rtmr_c1,hold_slack_ns,0.009434
rtmr_c1,max_delays_ns,11.7776
rtmr_c1,period_ns,0.8888
rtmr_c1,power_mw,191.321
rtmr_c1,setup_slack_ns,0.072806
rtmr_c1,synth_cells,8457
rtmr_c1,timed_endpoints,8572
rtmr_c1,wire_length_um,60965.5
rtmr_d,bench_cycles,88822
rtmr_d,bench_latency_cycles,15
rtmr_d,bench_link_gbps,48
rtmr_d,cell_area_um2,1720.47
rtmr_d,core_area_um2,35250.9
rtmr_d,die_area_um2,35668.5
rtmr_d,excepted_endpoints,2508
rtmr_d,exceptions,9
rtmr_d,hold_slack_ns,0.011188
rtmr_d,max_delays_ns,11.7776
rtmr_d,period_ns,0.8888
rtmr_d,power_mw,90.959
rtmr_d,setup_slack_ns,0.033691
rtmr_d,synth_cells,8648
rtmr_d,timed_endpoints,8658
rtmr_d,wire_length_um,65530.8
rtmr_fast,bench_cycles,12170
rtmr_fast,bench_latency_cycles,15
rtmr_fast,bench_link_gbps,48
rtmr_fast,cell_area_um2,1549.81
rtmr_fast,core_area_um2,35250.9
rtmr_fast,die_area_um2,35668.5
rtmr_fast,excepted_endpoints,2448
rtmr_fast,exceptions,9
rtmr_fast,hold_slack_ns,0.008349
rtmr_fast,max_delays_ns,11.6
rtmr_fast,period_ns,0.8
rtmr_fast,power_mw,212.367
rtmr_fast,setup_slack_ns,0.037143
rtmr_fast,synth_cells,8616
rtmr_fast,timed_endpoints,8504
rtmr_fast,wire_length_um,58747.6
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
rxport_b,bench_cycles,12170
rxport_b,bench_latency_cycles,15
rxport_b,bench_link_gbps,48
rxport_b,cell_area_um2,3428.84
rxport_b,core_area_um2,6652.56
rxport_b,die_area_um2,6907.42
rxport_b,excepted_endpoints,0
rxport_b,exceptions,2
rxport_b,hold_slack_ns,0.009997
rxport_b,period_ns,0.8888
rxport_b,power_mw,37.9476
rxport_b,setup_slack_ns,0.084001
rxport_b,synth_cells,20357
rxport_b,timed_endpoints,15780
rxport_b,wire_length_um,94395.9
rxport_c,bench_cycles,12170
rxport_c,bench_latency_cycles,15
rxport_c,bench_link_gbps,48
rxport_c,cell_area_um2,3459.03
rxport_c,core_area_um2,6652.56
rxport_c,die_area_um2,6907.42
rxport_c,excepted_endpoints,0
rxport_c,exceptions,2
rxport_c,hold_slack_ns,0.009997
rxport_c,period_ns,0.8888
rxport_c,power_mw,37.9481
rxport_c,setup_slack_ns,0.083942
rxport_c,synth_cells,20357
rxport_c,timed_endpoints,15780
rxport_c,wire_length_um,94573
rxport_d,bench_cycles,88822
rxport_d,bench_latency_cycles,15
rxport_d,bench_link_gbps,48
rxport_d,cell_area_um2,3615.13
rxport_d,core_area_um2,6652.56
rxport_d,die_area_um2,6907.42
rxport_d,excepted_endpoints,0
rxport_d,exceptions,2
rxport_d,hold_slack_ns,0.011904
rxport_d,period_ns,0.8888
rxport_d,power_mw,17.7466
rxport_d,setup_slack_ns,0.085495
rxport_d,synth_cells,20550
rxport_d,timed_endpoints,15946
rxport_d,wire_length_um,96612.1
rxport_fast,bench_cycles,12170
rxport_fast,bench_latency_cycles,15
rxport_fast,bench_link_gbps,48
rxport_fast,cell_area_um2,3480.99
rxport_fast,core_area_um2,6652.56
rxport_fast,die_area_um2,6907.42
rxport_fast,excepted_endpoints,0
rxport_fast,exceptions,2
rxport_fast,hold_slack_ns,0.01173
rxport_fast,period_ns,0.8
rxport_fast,power_mw,42.0789
rxport_fast,setup_slack_ns,0.043282
rxport_fast,synth_cells,20517
rxport_fast,timed_endpoints,15780
rxport_fast,wire_length_um,92716.5
