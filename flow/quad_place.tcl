# Quad top placement

source flow/settings.tcl
open_stage
read_constraints

# Place with timing at the slow corner. The placer's own repair passes are not kept: they buffered
# nets at a rough placement, and 6,900 of their buffers were still in the routed top of run S4,
# a third of what the top added to its synthesized cells; repair_design below buffers the final wires.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -incremental -skip_routability \
  -keep_resize_below_overflow 0

# Open the side gaps beside the partitions for the port buffers; the soft blockages there only kept
# logic out during global placement, and the legalizer would push port buffers out of the gaps
set block [ord::get_db_block]
set partition_x0 1e12
set partition_x1 -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_x0 [expr {min($partition_x0, [[$inst getBBox] xMin])}]
    set partition_x1 [expr {max($partition_x1, [[$inst getBBox] xMax])}]
  }
}
set gap_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && ([$box xMax] <= $partition_x0 || [$box xMin] >= $partition_x1)} {
    lappend gap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports; new cells in the north strip join its group
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source flow/quad_domains.tcl
assign_north_by_place

# Keep the side gaps for the port buffers: an exclusive region over the gaps, whose only members are
# the port buffers that stand there. Repair buffers of the buses between the route tables and the
# north strip would otherwise be legalized into the 5 um west gap, and those buses would run up the
# gap, which global routing cannot hold, rather than on M7 over the partitions.
set gap_region [odb::dbRegion_create $block side_gaps]
foreach box $gap_boxes {
  odb::dbBox_create $gap_region {*}$box
}
$gap_region setRegionType EXCLUSIVE
set gap_group [odb::dbGroup_create $gap_region side_gaps]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gap_boxes {
    lassign $gap x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      $gap_group addInst $inst
      break
    }
  }
}
puts "place: [llength [$gap_group getInsts]] port buffers in the side gaps"

# Repair slew, capacitance and fanout; new cells in the north strip join its group
repair_design
source flow/tie_cells.tcl
share_sram_ties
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
