# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]

# Return the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# Free an output port from its tie cell and return a new net on it
proc free_output {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a flop's clock comes through a clock gate
proc gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Move the ungated flop nearest each end of an ordered chain to that end, so that scan_in and
# scan_out reach no gated register
proc ungated_ends {ordered} {
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![gated_flop [lindex $ordered $index 0]]} {
      set entry [lindex $ordered $index]
      set ordered [concat [lreplace $ordered $index $index] [list $entry]]
      break
    }
  }
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    if {![gated_flop [lindex $ordered $index 0]]} {
      set entry [lindex $ordered $index]
      set ordered [concat [list $entry] [lreplace $ordered $index $index]]
      break
    }
  }
  return $ordered
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: only $flop_count scan flops for $scan_chains chains"
}

# Split the flops into strips of equal count from west to east, one chain a strip
set flops [lsort -real -index 1 $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
set column_width 4.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # Order the strip in columns, up and down in turn, so that each step is short
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $along]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  set ordered [ungated_ends $ordered]

  # Connect scan_in to the first flop, each flop to the next, the last to scan_out
  set in_net [port_net "${scan_in_port}\[$chain\]"]
  set previous $in_net
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set next [$qn getNet]
    if {$next eq "NULL"} {
      set next [odb::dbNet_create $block "scan_chain_${chain}_[llength $ordered]_[$inst getName]"]
      $qn connect $next
    }
    set previous $next
  }
  set out_name "${scan_out_port}\[$chain\]"
  free_output $out_name
  [$block findBTerm $out_name] connect $previous
  puts "scan: chain $chain holds [llength $ordered] flops"
}

# Buffer the scan enable: one buffer for each group of nearby sinks, level by level
set enable_net [port_net $scan_enable_port]
set buffer_master [$db findMaster $scan_buffer]
set level 0
while {1} {
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $scan_enable_fanout} {
    break
  }

  # Group sinks in columns, up and down in turn
  set keyed {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set column [expr {int(floor($x / 8.0))}]
    lappend keyed [list $iterm $column [expr {$column % 2 ? -$y : $y}] $x $y]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  set group 0
  for {set first 0} {$first < [llength $keyed]} {incr first $scan_enable_fanout} {
    set members [lrange $keyed $first [expr {$first + $scan_enable_fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 3]}]
      set sum_y [expr {$sum_y + [lindex $member 4]}]
    }
    set name "scan_enable_buffer_${level}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $members]}]] \
      [ord::microns_to_dbu [expr {$sum_y / [llength $members]}]]
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "scan: enable level $level has $group buffers"
  incr level
}
