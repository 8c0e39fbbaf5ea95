# Top scan chains by clock domain and location

source flow/quad_domains.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Return the net of a port, made if the port has none
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $term connect $net
  }
  return $net
}

# Free an output port from its tie cell
proc free_output {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set old [$term getNet]
  if {$old eq "NULL"} {
    return
  }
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

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops of each clock domain with their places
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  lassign [centre $inst] x y
  dict lappend domain_flops $source [list $inst $x $y]
}
dict for {source flops} $domain_flops {
  puts "scan: [llength $flops] flops on $source"
}

# Share each domain's flops among its chains in strips from west to east
set chain_flops [dict create]
foreach source [dict keys $domain_flops] {
  set chains {}
  foreach entry $scan_chain_domains {
    lassign $entry chain clock
    if {$clock eq $source} {
      lappend chains $chain
    }
  }
  if {![llength $chains]} {
    error "scan: no chain for clock $source"
  }
  set flops [lsort -real -index 1 [dict get $domain_flops $source]]
  set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set index 0
  foreach chain $chains {
    dict set chain_flops $chain [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index
  }
}

# Order each chain in columns, up and down in turn, and stitch it from scan_in to scan_out
set column_width 4.0
dict for {chain flops} $chain_flops {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]

  # Start with the first stages of synchronizers, so that no chain ends on one
  set first_stages {}
  set others {}
  foreach inst $ordered {
    if {[string match *first_stage* [$inst getName]]} {
      lappend first_stages $inst
    } else {
      lappend others $inst
    }
  }
  set ordered [concat $first_stages $others]

  set previous [port_net "${scan_in_port}\[$chain\]"]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set next [[$inst findITerm QN] getNet]
    if {$next eq "NULL"} {
      set next [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $next
    }
    set previous $next
  }
  set out_name "${scan_out_port}\[$chain\]"
  free_output $out_name
  [$block findBTerm $out_name] connect $previous
  puts "scan: chain $chain holds [llength $ordered] flops"
}

# Give each partition's scan enable a buffer of its own at its pin, so that the groups below
# hold only the top's registers and the partitions hang on the trunk from the port
set enable_net [port_net $scan_enable_port]
set buffer_master [$db findMaster $scan_buffer]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name "scan_enable_[[$iterm getInst] getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Buffer the scan enable of the top's registers: one buffer for each group of nearby sinks, level by level
set level 0
while {1} {
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_enable_u_port* [[$iterm getInst] getName]]} {
      lassign [centre [$iterm getInst]] x y
      set column [expr {int(floor($x / 8.0))}]
      lappend sinks [list $iterm $column [expr {$column % 2 ? -$y : $y}] $x $y]
    }
  }
  if {[llength $sinks] <= $scan_enable_fanout} {
    break
  }
  set sinks [lsort -integer -index 1 [lsort -real -index 2 $sinks]]
  set group 0
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
    set members [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_enable_buffer_${level}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $member 3]}]
      set sum_y [expr {$sum_y + [lindex $member 4]}]
    }
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $members]}]] \
      [ord::microns_to_dbu [expr {$sum_y / [llength $members]}]]
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "scan: enable level $level has $group buffers"
  incr level
}
