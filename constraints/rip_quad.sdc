# Quad top constraints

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
    set core_period 10000
} else {
    set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
if {$mode eq "shift"} {
    set ring_period 10000
} else {
    set ring_period 4000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 100 [get_clocks ring_clk]

# Propagate both once the tree is built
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

# Widen the derate to 10% on the route table SRAMs, whose views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Loads
set_load 5 [all_outputs]

# Drivers
if {![info exists ::env(TIMING_VIEWS)]} {
    # Leave drivers out while writing timing views, since a view counts the clock port's driver into every arc
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Shift mode times every port at 30% of the shift period
set shift_budget [expr {0.3 * $core_period}]

# Name the link ports of the four ports
set west_input_names {}
set west_output_names {}
set east_input_names {east_credit_valid* east_credit_vc*}
set east_output_names {}
foreach port {0 1 2 3} {
    lappend west_input_names west${port}_valid west${port}_flit*
    lappend west_output_names west${port}_credit_valid west${port}_credit_vc*
    lappend east_input_names east${port}_ready
    lappend east_output_names east${port}_valid east${port}_flit* east${port}_port*
}

# West links: flit input, credit output
set west_inputs [get_ports $west_input_names]
set west_outputs [get_ports $west_output_names]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $shift_budget $west_inputs
    set_output_delay {*}$core -max $shift_budget $west_outputs
} else {
    set_input_delay {*}$core -max 390 $west_inputs
    set_output_delay {*}$core -max 450 $west_outputs
}
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -min 0 $west_outputs

# East links: flit and request output, ready and downstream credit input
set east_inputs [get_ports $east_input_names]
set east_outputs [get_ports $east_output_names]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $shift_budget $east_inputs
    set_output_delay {*}$core -max $shift_budget $east_outputs
} else {
    set_input_delay {*}$core -max 555 $east_inputs
    set_output_delay {*}$core -max 610 $east_outputs
}
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -min 0 $east_outputs

# Ring: 40% of the ring period
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
if {$mode eq "shift"} {
    set ring_budget $shift_budget
} else {
    set ring_budget [expr {0.4 * $ring_period}]
}
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan: 30% of the shift period, and of each chain's clock period in func
set core_scan_in_names {scan_en}
set core_scan_out_names {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in_names "scan_in\[$chain\]"
    lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in_names]
set core_scan_out [get_ports $core_scan_out_names]
set core_scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Ring scan chain
set ring_scan_budget [expr {0.3 * $ring_period}]
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[18]}]

# Scan enable in the flow
if {!$hold_scan_en} {
    # Bound scan_en paths to 7 ns in place of the functional period. The flow leaves scan_en
    # free only so that shift paths get hold repair; scan_en itself changes only in shift,
    # where 70% of the 10 ns period remains after its port budget.
    set_max_delay 7000 -from [get_ports scan_en]
}

# Clock crossings. The only paths between clk and ring_clk are Gray pointers and
# reset flags into two-flop synchronizers, and FIFO words that a synchronized
# pointer qualifies. 1 ns stays below the shorter period, so the bits of a pointer
# and the word behind it settle within one clk cycle.

# Bound clk to ring_clk crossings to 1 ns, without clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring_clk to clk crossings to 1 ns, without clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold on clk to ring_clk crossings, since the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold on ring_clk to clk crossings, since the synchronizers take any arrival
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets. rst_n and ring_rst_n each meet only their own two-flop
# synchronizer, behind which every register is reset synchronously.

# Anchor each reset at its own clock, so that no input lacks a delay
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Bound both reset inputs to 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop hold on both reset inputs, since the synchronizers take any arrival
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
