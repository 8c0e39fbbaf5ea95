# Stage checks: constraints, macros, supplies

source flow/settings.tcl
open_stage
puts "check: reading constraints"
read_constraints

# Report constraint gaps: ports without delays and unconstrained endpoints
puts "check: constraint gaps"
check_setup -verbose

set block [ord::get_db_block]
# Print each fault as a CHECK FAIL line, which scripts/check_log.py judges with the tool's warnings
set failures 0
proc fail {text} {
  global failures
  puts "CHECK FAIL $text"
  incr failures
}

# Check every macro: placed and fixed, inside the core, on the grid, apart from the others
puts "check: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Check supplies: every supply pin of every instance on its net, and both nets whole
puts "check: supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {![llength [$net getBTerms]]} {
    fail "supply net $net_name has no pin"
  }
  if {![llength [$net getSWires]]} {
    fail "supply net $net_name has no grid"
  }
}

# Check the grid with the cells on rows; a globally placed stage is legalized here only, not saved
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "check: legalizing $unplaced cells for the grid check"
  detailed_placement
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid of $net_name: $message"
  }
}

puts "check: $failures failures"
puts "CHECK DONE"
