# Final stage: fill, views, and timing on extracted wires

source flow/backend.tcl
open_corners
read_tree_constraints

# Fill every row gap, then join the fill to the supplies
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage

# Time and report on extracted wires at both corners
extract_corners
report_backend_stage final
