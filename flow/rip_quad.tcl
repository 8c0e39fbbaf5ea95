# Quad top settings

# Bands from north to south, heights in um; partitions take the height of their abstract
set north_strip 15.0
set port_channel 10.0
set centre_band 40.0
set south_margin 5.0
set core_margin 0.54

# Die width: the partition's width and a gap on each side for the flit port buffers
set side_gap 5.0

# Partition instances, north to south, with their orientation; control pins face the centre band
set partition_master rip_port
set partitions {
  {u_port0 R0}
  {u_port1 R0}
  {u_port2 MX}
  {u_port3 MX}
}

# Route tables at the west end of the centre band, west of the lookup pins (20-40% of the
# partition's long edge); their obstructions on M1 to M4 would otherwise cut the band's
# east-west wires down to M6. Copy A serves ports 0 and 1, copy B ports 2 and 3.
set table_master fakeregfile_128x64
set table_pattern {u_route_tables.g_copy*.u_table.u_macro}
set table_centre_x 20.0
set table_channel 12.0
set table_grid 0.432
set macro_halo 1.0

# Routing layers and pin layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set side_pin_layer M4
set north_pin_layer M5

# Flit pins sit level with the partition pin they feed
set west_link_pins {west%d_valid west%d_flit* west%d_credit_valid west%d_credit_vc*}
set east_link_pins {east%d_valid east%d_flit* east%d_port* east%d_ready}

# Pins in the centre band: clock and reset on the west edge, downstream credits on the east edge
set west_band_pins {{clk rst_n} 0.45 0.55}
set east_band_pins {{east_credit_valid* east_credit_vc*} 0.08 0.92}

# North edge: groups with their span as shares of the width, from west to east. Scan pins sit
# above the partitions' scan pins (40-49% of their long edge), since functional mode times
# scan_out at 30% of the core period. The ring pins follow east of them, so that the ring node
# and its FIFOs stay clear of the side gaps, whose M4 tracks carry the flit pins.
set north_groups {
  {{scan_en scan_in*} 0.33 0.42}
  {{scan_out*} 0.43 0.52}
  {{ring_in_valid ring_in_data* ring_node_id*} 0.54 0.73}
  {{ring_clk ring_rst_n} 0.74 0.75}
  {{ring_out_valid ring_out_data*} 0.76 0.95}
}

# Units of the north strip: the ring node and both FIFOs between the ring and the core, whose
# core-side registers would otherwise pull the FIFO read multiplexer to and fro across two partitions
set north_units {u_ring_node u_request_fifo u_response_fifo}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan: two core chains and one ring chain after the sixteen chains of the partitions
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_domains {{16 clk} {17 clk} {18 ring_clk}}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# Power grid: M1 and M2 rails, M5 and M6 straps as in the partition, M7 stacks, M8 and M9 mesh.
# The stacks stand in VSS and VDD pairs, 0.768 um apart; the pitch of the pairs is at most stack_pitch,
# and the outer pairs stand stack_inset inside the partitions' ends, clear of the side gaps.
set strap_pitch 5.4
set stack_pitch 10.8
set stack_width 0.544
set stack_spacing 0.224
set stack_inset 0.1
# M8 and M9 straps at the kit's widest, 2.0 um: with 1.6 um the top dropped 1.70% against its 2.2%
set mesh_pitch 10.0
set mesh_width 2.0
set stack_cut_pitch {0.078 0.078}
set mesh_cut_pitch {0.114 0.114}

# Bumps: each rail on a 50 um grid, the rails in rows 25 um apart and 5 um apart in x, so that
# each pad covers two straps of its rail; pads 16 um. With the rails a half pitch apart in x as
# well, one rail's bumps stood 7 um from the partitions' middle and west ends and the other's 18
# and 32 um, and that rail dropped 1.75 times as much. The VSS rows run through the route tables
# and the south partition, which makes up for their columns standing 5 um further east.
set bump_pitch 50.0
set bump_size 16.0
set bump_origin(VDD) {12.5 41.5}
set bump_origin(VSS) {17.5 16.5}

# Power of each partition for the top's drop estimate: the partition's own sign-off figure (run P6), and a route table as the specification counts it
set partition_power_mw 67.6
set table_power_mw 2.5

# Clock tree: the route tables and the partitions join the core tree after it is built. The
# partitions hang on a trunk of their own, a buffer at the centroid of their clock pins and one
# beside each pin. Where the partitions' registers, one view insertion delay behind their pins,
# come later than the top's own, delay buffers go between the root buffer and the top's tree.
set sram_masters [list $table_master]
set partition_clock_pin clk
set partition_trunk_buffer BUFx16f_ASAP7_75t_L
set partition_clock_buffer BUFx12_ASAP7_75t_L
set tree_delay_buffer BUFx12_ASAP7_75t_L
set tree_delay_guess 20.0
set tree_delay_limit 8
# SRAM clock buffers stand beside the table's clock pins, clear of the halo
set sram_clock_buffer_gap 2.0

# Hold repair may take the kit's delay cells, which the dont-use list bars. The ring clock's hold
# uncertainty of 100 ps asks for about 75 ps on nearly every path of the ring node and its FIFO, and
# plain buffers for that (7,600 of them) crowded the north strip until the legalizer pushed logic
# out into the side gap.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_long_cells {HB4xp67_ASAP7_75t_L}
set hold_pass_barred {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

# Routing: signals on M2 to M7, over the partitions on M7 only. M3 to M6 keep a tenth of their tracks
# back: with a quarter, as in the partition, about a hundred edges overflowed on the centre band's
# east-west buses and beside the route tables.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustments {M2-M7 0.25 M3-M6 0.10}
