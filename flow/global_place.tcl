# First global placement and scan stitching

source flow/settings.tcl
open_stage
read_constraints

# Place once without timing, to give the chains their order
global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
connect_supplies

# Place again with the chains and the enable tree
global_placement -density $place_density -pad_left 1 -pad_right 1 -incremental

# Legalize, so that checks and early sign-off read cells on rows
detailed_placement
check_placement -verbose
save_stage
