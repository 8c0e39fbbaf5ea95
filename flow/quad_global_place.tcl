# Quad top first global placement and scan stitching

source flow/settings.tcl
open_stage
read_constraints

# Place once without timing, to give the chains their order
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_routability

source flow/quad_scan_stitch.tcl
assign_north_by_place
connect_supplies

# Place again with the chains and the enable tree
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_routability -incremental
save_stage
