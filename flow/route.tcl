# Detailed routing stage

source flow/backend.tcl
open_corners
read_tree_constraints

# Route on the global routes' guides and save the stage
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
save_stage
