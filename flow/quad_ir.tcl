# Quad top static IR drop estimate

source flow/settings.tcl
open_stage typical
read_constraints
connect_supplies

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Count each partition and route table at its planned power
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw * 1e-3}]
  } elseif {$master eq $table_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$table_power_mw * 1e-3}]
  }
}

# List the bumps of each rail as pad-sized sources, VDD at the typical corner's 0.7 V
set die [[ord::get_db_block] getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set supply 0.7
foreach net {VDD VSS} {
  set file [open $::env(STAGE_OUT).$net.vsrc w]
  lassign $bump_origin($net) x0 y0
  set count 0
  for {set x $x0} {$x + $bump_size / 2.0 <= $die_x} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $bump_size / 2.0 <= $die_y} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.2f, %.2f, %.1f, %.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr count
    }
  }
  close $file
  puts "ir: $count bumps on $net"
}

# Solve each rail
estimate_parasitics -placement
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner [lindex [sta::scenes] 0] -vsrc $::env(STAGE_OUT).$net.vsrc \
    -voltage_file $::env(STAGE_OUT).$net.voltage.csv
}
