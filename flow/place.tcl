# Placement stage

source flow/settings.tcl
open_stage
read_constraints

# Place with timing at the slow corner. The placer's own repair passes are not kept, since they
# buffer nets at a rough placement; repair_design below buffers the final wires.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -incremental \
  -keep_resize_below_overflow 0

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# Share the SRAMs' tie cells again
source flow/tie_cells.tcl
share_sram_ties

# Legalize, then repair setup by sizing and buffering
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage place
save_stage
