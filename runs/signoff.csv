name,figure,value
rip_port,bench_escape_short_gbps,230.42
rip_port,bench_head_latency_cycles,8
rip_port,bench_long_packet_gbps,230.42
rip_port,bench_min_port_gbps,229.75
rip_port,cell_area_um2,4757.05
rip_port,core_area_um2,13030.4
rip_port,die_area_um2,13315.2
rip_port,excepted_endpoints,0
rip_port,exceptions,1
rip_port,hold_slack_ns,0.009342
rip_port,period_ns,1.111
rip_port,power_mw,67.3256
rip_port,setup_slack_ns,0.043185
rip_port,synth_cells,24839
rip_port,timed_endpoints,29036
rip_port,wire_length_um,235881
rip_port_eco,bench_escape_short_gbps,230.42
rip_port_eco,bench_head_latency_cycles,8
rip_port_eco,bench_long_packet_gbps,230.42
rip_port_eco,bench_min_port_gbps,229.75
rip_port_eco,cell_area_um2,4936.73
rip_port_eco,core_area_um2,13030.4
rip_port_eco,die_area_um2,13315.2
rip_port_eco,excepted_endpoints,0
rip_port_eco,exceptions,1
rip_port_eco,hold_slack_ns,0.010581
rip_port_eco,period_ns,1.111
rip_port_eco,power_mw,67.681
rip_port_eco,setup_slack_ns,0.01555
rip_port_eco,synth_cells,25543
rip_port_eco,timed_endpoints,29452
rip_port_eco,wire_length_um,249711
rip_quad,bench_escape_short_gbps,230.42
rip_quad,bench_head_latency_cycles,8
rip_quad,bench_long_packet_gbps,230.42
rip_quad,bench_min_port_gbps,229.75
rip_quad,cell_area_um2,5692.76
rip_quad,core_area_um2,71995.6
rip_quad,die_area_um2,72596.5
rip_quad,excepted_endpoints,692
rip_quad,exceptions,7
rip_quad,hold_slack_ns,0.01022
rip_quad,max_delays_ns,1
rip_quad,period_ns,1.111
rip_quad,power_mw,293.107
rip_quad,setup_slack_ns,0.029536
rip_quad,synth_cells,27610
rip_quad,timed_endpoints,27496
rip_quad,wire_length_um,472614
rip_quad_eco,bench_escape_short_gbps,230.42
rip_quad_eco,bench_head_latency_cycles,8
rip_quad_eco,bench_long_packet_gbps,230.42
rip_quad_eco,bench_min_port_gbps,229.75
rip_quad_eco,cell_area_um2,5692.76
rip_quad_eco,core_area_um2,71995.6
rip_quad_eco,die_area_um2,72596.5
rip_quad_eco,excepted_endpoints,692
rip_quad_eco,exceptions,7
rip_quad_eco,hold_slack_ns,0.01022
rip_quad_eco,max_delays_ns,1
rip_quad_eco,period_ns,1.111
rip_quad_eco,power_mw,294.528
rip_quad_eco,setup_slack_ns,0.032994
rip_quad_eco,synth_cells,27610
rip_quad_eco,timed_endpoints,27496
rip_quad_eco,wire_length_um,472614
