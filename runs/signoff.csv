name,figure,value
ltl_port,bench_link_gbps,106.23
ltl_port,bench_mcast_payload_gbps,92.93
ltl_port,bench_onevc_payload_gbps,92.93
ltl_port,bench_payload_gbps,92.94
ltl_port,bench_steady_from_ns,2368.2
ltl_port,bench_steady_to_ns,6368.2
ltl_port,cell_area_um2,6268.86
ltl_port,core_area_um2,9550.48
ltl_port,die_area_um2,10088.2
ltl_port,excepted_endpoints,43089
ltl_port,exceptions,22
ltl_port,hold_slack_ns,0.002369
ltl_port,max_delays_ns,11.141
ltl_port,period_ns,0.941
ltl_port,power_mw,13.5679
ltl_port,setup_slack_ns,0.008887
ltl_port,synth_cells,31026
ltl_port,timed_endpoints,45179
ltl_port,wire_length_um,216934
ltl_top,bench_link_gbps,106.23
ltl_top,bench_mcast_payload_gbps,92.93
ltl_top,bench_onevc_payload_gbps,92.93
ltl_top,bench_payload_gbps,92.94
ltl_top,bench_steady_from_ns,2368.2
ltl_top,bench_steady_to_ns,6368.2
ltl_top,cell_area_um2,3928.83
ltl_top,core_area_um2,202814
ltl_top,die_area_um2,207717
ltl_top,excepted_endpoints,4622
ltl_top,exceptions,2
ltl_top,hold_slack_ns,0.003534
ltl_top,max_delays_ns,10
ltl_top,period_ns,0.941
ltl_top,power_mw,275.065
ltl_top,setup_slack_ns,0.005951
ltl_top,synth_cells,16277
ltl_top,timed_endpoints,42974
ltl_top,wire_length_um,1.11238e+06
