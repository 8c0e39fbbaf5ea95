# Port partition constraints

# Choose the mode. Sign-off names it (func or shift) and holds scan_en by case
# analysis. Without a name the flow times func with scan_en free, so that the
# scan paths get hold repair too.
set mode func
set hold_scan_en 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set hold_scan_en 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set hold_scan_en 1
}

# Core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock slew: 60 ps at every pin of the tree, at every corner (specification, clocking)
set_max_transition -clock_path 60 [all_clocks]

# Scan enable
if {$hold_scan_en} {
    # Hold scan_en at 1 in shift and at 0 in func, the two modes that sign-off times
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, whose views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Loads: top port buffers at the west and east ends, wires to the centre band elsewhere
set edge_outputs [get_ports {west_credit_valid west_credit_vc* east_valid east_flit* east_port*}]
set control_outputs [get_ports {lookup_* req_* tail_* scan_out*}]
set_load 5 $edge_outputs
set_load 10 $control_outputs

# Drivers
if {![info exists ::env(TIMING_VIEWS)]} {
    # Leave drivers out while writing timing views, since a view counts the clock port's driver into every arc
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top buffer and wire between a top edge pin and the partition pin
set edge_share 40

# West link: flit input, credit output
if {$mode eq "shift"} {
    set west_input [expr {0.3 * $period + $edge_share}]
    set west_output [expr {0.3 * $period + $edge_share}]
} else {
    set west_input [expr {390 + $edge_share}]
    set west_output [expr {450 + $edge_share}]
}
set_input_delay {*}$core -max $west_input [get_ports {west_valid west_flit*}]
set_input_delay {*}$core -min 0 [get_ports {west_valid west_flit*}]
set_output_delay {*}$core -max $west_output [get_ports {west_credit_valid west_credit_vc*}]
set_output_delay {*}$core -min 0 [get_ports {west_credit_valid west_credit_vc*}]

# East link: flit and request output, ready input
if {$mode eq "shift"} {
    set east_input [expr {0.3 * $period + $edge_share}]
    set east_output [expr {0.3 * $period + $edge_share}]
} else {
    set east_input [expr {555 + $edge_share}]
    set east_output [expr {610 + $edge_share}]
}
set_input_delay {*}$core -max $east_input [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]
set_output_delay {*}$core -max $east_output [get_ports {east_valid east_flit* east_port*}]
set_output_delay {*}$core -min 0 [get_ports {east_valid east_flit* east_port*}]

# Top register, about 100 um of buffered wire to the partition pin
set from_top_register 250

# Route lookup: request to the table's read address, entry straight from the table SRAM
set_output_delay {*}$core -max 400 [get_ports {lookup_valid lookup_dest*}]
set_output_delay {*}$core -min 0 [get_ports {lookup_valid lookup_dest*}]
set_input_delay {*}$core -max $from_top_register [get_ports lookup_turn]
set_input_delay {*}$core -min 0 [get_ports lookup_turn]
set_input_delay {*}$core -max 420 [get_ports route_entry*]
set_input_delay {*}$core -min 0 [get_ports route_entry*]

# VC allocator: request flip-flops to grant flip-flops in one cycle
set_output_delay {*}$core -max 900 [get_ports {req_* tail_*}]
set_output_delay {*}$core -min 0 [get_ports {req_* tail_*}]
set_input_delay {*}$core -max $from_top_register [get_ports {grant_valid grant_vc*}]
set_input_delay {*}$core -min 0 [get_ports {grant_valid grant_vc*}]

# Downstream state and configuration, registered in the top and fanned out to all four partitions
set state_inputs [get_ports {credit_level* vc_avail* cfg_stall_limit* cfg_nonmin_bias*}]
set_input_delay {*}$core -max 300 $state_inputs
set_input_delay {*}$core -min 0 $state_inputs

# Reset, registered in the top
set_input_delay {*}$core -max $from_top_register [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan: 30% of the period at the top pin, and about 300 um of buffered wire between the
# north edge and the farthest partition (483 ps measured to u_port3 at placement)
set scan_budget [expr {0.3 * $period + 500}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable in the flow
if {!$hold_scan_en} {
    # Bound scan_en paths to 7 ns in place of the functional period. The flow leaves scan_en
    # free only so that shift paths get hold repair; scan_en itself changes only in shift,
    # where 70% of the 10 ns period remains after its port budget.
    set_max_delay 7000 -from [get_ports scan_en]
}
