# Static IR drop estimate of a placed stage

source flow/settings.tcl
open_stage
read_constraints
estimate_parasitics -placement

# Count the SRAMs as the specification does, and every other input toggling at 0.1 a cycle
set_power_activity -input -activity 0.1
foreach {master watts} [list $adaptive_master 0.0025 $escape_master 0.0015] {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
  }
}
report_power

# Feed each supply at its pins and report the worst drop
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(STAGE_OUT)_$net_name.csv
}
