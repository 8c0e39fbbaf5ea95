# Partition abstract

source flow/settings.tcl
set corner [expr {$::env(ABSTRACT_CORNER) eq "" ? "slow" : $::env(ABSTRACT_CORNER)}]
open_stage $corner

# Write the layout view: pins, supply pins and blocked layers
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# Write the timing view of one corner
if {[info exists ::env(ABSTRACT_LIB)]} {
  read_constraints
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(ABSTRACT_LIB)
}
