# Quad top power grid

source flow/settings.tcl
open_stage
read_constraints
connect_supplies

# Name the supply nets of the core
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the top's own cells, as in the partition
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Centre a pair of stacks on the partitions' middle, with a pair just inside each end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set outline [[$block findInst [lindex $partitions 0 0]] getBBox]
set middle [expr {([$outline xMin] + [$outline xMax]) / 2.0 / $dbu}]
set half_width [expr {([$outline xMax] - [$outline xMin]) / 2.0 / $dbu}]
set track [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
set end_pair [expr {$half_width - $stack_inset - $stack_width - $stack_spacing / 2.0}]
set pairs [expr {ceil($end_pair / $stack_pitch)}]
set stack_pitch [expr {floor($end_pair / $pairs / $track) * $track}]
set stack_offset [expr {fmod($middle - ($stack_width + $stack_spacing) / 2.0 - $core_left, $stack_pitch)}]
puts [format "power: stack pairs at x = %.3f, pitch %.3f um" $middle $stack_pitch]

# Lay the stacks, and spread VDD and VSS evenly on the M8 and M9 mesh. The drop analysis feeds
# a partition's current into its M6 pins at the middle and the ends of each pin shape; a stack of
# one rail alone there left the other rail 4 to 10 um of 0.288 um M6 (1.3 ohm/um) to cross.
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width $stack_width -spacing $stack_spacing -pitch $stack_pitch -offset $stack_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0

# Join the layers; cut pitches widened where the default via arrays break the spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Join the partitions' M6 supply pins to the M7 stacks above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_master]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $stack_cut_pitch

# Join the route tables' M4 supply bars to the M5 straps
define_pdn_grid -name tables -voltage_domains CORE -macro -cells [list $table_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# Make each bump a supply pin: the pieces of its rail's M9 straps under the pad
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set half [ord::microns_to_dbu [expr {$bump_size / 2.0}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  lassign $bump_origin($net_name) x0 y0
  set pins 0
  for {set x $x0} {[ord::microns_to_dbu $x] + $half <= [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {[ord::microns_to_dbu $y] + $half <= [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      set cx [ord::microns_to_dbu $x]
      set cy [ord::microns_to_dbu $y]
      foreach strap [lsort -unique $straps] {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx1 > $cx - $half && $sx0 < $cx + $half} {
          # Keep the pin on the strap, which ends short of a pad at the die's edge
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $sx0 [expr {max($cy - $half, $sy0)}] $sx1 [expr {min($cy + $half, $sy1)}]
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "power: $net_name has $pins bump pins on M9"
}

# Check each net's connections from its bumps
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
