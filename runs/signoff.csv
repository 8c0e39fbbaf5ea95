name,figure,value
rip_port,bench_escape_short_gbps,230.42
rip_port,bench_head_latency_cycles,8
rip_port,bench_long_packet_gbps,230.42
rip_port,bench_min_port_gbps,229.75
rip_port,cell_area_um2,4574.93
rip_port,core_area_um2,12678.9
rip_port,die_area_um2,12958
rip_port,excepted_endpoints,0
rip_port,exceptions,1
rip_port,hold_slack_ns,0.008064
rip_port,period_ns,1.111
rip_port,power_mw,42.2484
rip_port,setup_slack_ns,0.026817
rip_port,synth_cells,24964
rip_port,timed_endpoints,29068
rip_port,wire_length_um,235772
rip_port_eco,bench_escape_short_gbps,230.42
rip_port_eco,bench_head_latency_cycles,8
rip_port_eco,bench_long_packet_gbps,230.42
rip_port_eco,bench_min_port_gbps,229.75
rip_port_eco,cell_area_um2,4739.26
rip_port_eco,core_area_um2,12678.9
rip_port_eco,die_area_um2,12958
rip_port_eco,excepted_endpoints,0
rip_port_eco,exceptions,1
rip_port_eco,hold_slack_ns,0.008215
rip_port_eco,period_ns,1.111
rip_port_eco,power_mw,42.7197
rip_port_eco,setup_slack_ns,0.029905
rip_port_eco,synth_cells,25690
rip_port_eco,timed_endpoints,29484
rip_port_eco,wire_length_um,249551
rip_quad,bench_escape_short_gbps,230.42
rip_quad,bench_head_latency_cycles,8
rip_quad,bench_long_packet_gbps,230.42
rip_quad,bench_min_port_gbps,229.75
rip_quad,cell_area_um2,5550.78
rip_quad,core_area_um2,70148.1
rip_quad,die_area_um2,70743.3
rip_quad,excepted_endpoints,692
rip_quad,exceptions,7
rip_quad,hold_slack_ns,0.011254
rip_quad,max_delays_ns,1
rip_quad,period_ns,1.111
rip_quad,power_mw,184.723
rip_quad,setup_slack_ns,0.055659
rip_quad,synth_cells,27837
rip_quad,timed_endpoints,27504
rip_quad,wire_length_um,474138
rip_quad_eco,bench_escape_short_gbps,230.42
rip_quad_eco,bench_head_latency_cycles,8
rip_quad_eco,bench_long_packet_gbps,230.42
rip_quad_eco,bench_min_port_gbps,229.75
rip_quad_eco,cell_area_um2,5550.78
rip_quad_eco,core_area_um2,70148.1
rip_quad_eco,die_area_um2,70743.3
rip_quad_eco,excepted_endpoints,692
rip_quad_eco,exceptions,7
rip_quad_eco,hold_slack_ns,0.011254
rip_quad_eco,max_delays_ns,1
rip_quad_eco,period_ns,1.111
rip_quad_eco,power_mw,186.609
rip_quad_eco,setup_slack_ns,0.047264
rip_quad_eco,synth_cells,27837
rip_quad_eco,timed_endpoints,27504
rip_quad_eco,wire_length_um,474138
