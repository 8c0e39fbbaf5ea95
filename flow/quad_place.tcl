# Quad top placement

source flow/settings.tcl
open_stage
read_constraints

# Place with timing at the slow corner
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -incremental -skip_routability

# Release the side gaps for port buffers and repeaters; the soft blockages there only kept logic
# out during global placement, and the legalizer would push port buffers out of the gaps
set partition_x0 1e12
set partition_x1 -1e12
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_x0 [expr {min($partition_x0, [[$inst getBBox] xMin])}]
    set partition_x1 [expr {max($partition_x1, [[$inst getBBox] xMax])}]
  }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && ([$box xMax] <= $partition_x0 || [$box xMin] >= $partition_x1)} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports and repair slew, capacitance and fanout; new cells in the north strip join its group
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
source flow/quad_domains.tcl
assign_north_by_place

# Legalize, then repair setup on the long wires between the partitions and the centre band
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Repair slew again, since setup repair takes buffers out of nets that are not critical
repair_design
assign_north_by_place
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage place
save_stage
