# Scan chain order by clock arrival

# Cells that a chain may pass through between two scan flops: buffers, and inverters in pairs,
# which setup repair puts on a flop's output net
proc chain_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name] || [string match CKBUF* $name]}]
}
proc chain_inverter {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match INV* $name] || [string match CKINV* $name]}]
}

# Scan inputs that a net reaches through buffers and inverter pairs, and the sinks on the net that
# lead to output ports: {scan inputs} {{sink port} ...}
proc chain_loads {net {inverted 0}} {
  set scan_inputs {}
  set port_sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
      lappend port_sinks [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      if {$inverted} {
        error "scan: [$inst getName]/SI behind an odd count of inverters"
      }
      lappend scan_inputs $iterm
    } elseif {([chain_buffer $inst] || [chain_inverter $inst]) && [[$inst findITerm Y] getNet] ne "NULL"} {
      set parity [expr {$inverted ^ [chain_inverter $inst]}]
      lassign [chain_loads [[$inst findITerm Y] getNet] $parity] inputs sinks
      set scan_inputs [concat $scan_inputs $inputs]
      foreach entry $sinks {
        lappend port_sinks [list $iterm [lindex $entry 1]]
      }
    }
  }
  return [list $scan_inputs $port_sinks]
}

# Trace one chain from its scan input port: {net of the first flop} {flops} {sink in front of scan_out}
proc trace_chain {in_name out_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_name] getNet]
  set first_net ""
  set flops {}
  set visited [dict create]
  while {1} {
    lassign [chain_loads $net] scan_inputs port_sinks
    if {[llength $scan_inputs] > 1} {
      error "scan: [llength $scan_inputs] scan inputs after [$net getName] on $in_name"
    }
    if {[llength $scan_inputs] == 1} {
      set si [lindex $scan_inputs 0]
      set inst [$si getInst]
      if {[dict exists $visited [$inst getName]]} {
        error "scan: chain from $in_name loops at [$inst getName]"
      }
      dict set visited [$inst getName] 1
      if {$first_net eq ""} {
        set first_net [$si getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    foreach entry $port_sinks {
      lassign $entry sink bterm
      if {[$bterm getName] eq $out_name} {
        return [list $first_net $flops $sink $net]
      }
    }
    error "scan: chain from $in_name ends at [$net getName] without reaching $out_name"
  }
}

# Remove buffers left without loads, and nets left without pins
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {!([chain_buffer $inst] || [chain_inverter $inst]) || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach inst $found {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $removed
}

# Index of the place nearest a point, in Manhattan distance
proc nearest_place {places px py} {
  set best 0
  set best_distance 1e9
  set index 0
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order a chain's flops: clock groups by falling arrival in bands, nearest first inside a band,
# and each group's flops nearest first
proc order_chain_flops {flops start band} {
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    dict lappend members $name $inst
    dict set arrival [$inst getName] [pin_arrival [$inst getName]/CLK]
  }
  set groups {}
  set latest -1e9
  dict for {name insts} $members {
    set sum 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    set mean [expr {$sum / $count}]
    set latest [expr {max($latest, $mean)}]
    lappend groups [list $name $mean [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts]
  }

  # Bands of arrival from the latest down
  set banded [dict create]
  foreach group $groups {
    dict lappend banded [expr {int(floor(($latest - [lindex $group 1]) / $band))}] $group
  }

  set ordered {}
  lassign $start px py
  foreach index [lsort -integer [dict keys $banded]] {
    set left [dict get $banded $index]
    while {[llength $left]} {
      set best [nearest_place [lmap group $left {lrange $group 2 3}] $px $py]
      set group [lindex $left $best]
      set left [lreplace $left $best $best]
      set insts [lindex $group 4]
      while {[llength $insts]} {
        set nearest [nearest_place [lmap inst $insts {inst_centre $inst}] $px $py]
        set inst [lindex $insts $nearest]
        set insts [lreplace $insts $nearest $nearest]
        lappend ordered $inst
        lassign [inst_centre $inst] px py
      }
    }
  }
  return $ordered
}

# Flops whose clock passes a clock gate, by name
proc gated_flops {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master]} {
          dict set found [$load getName] 1
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins and output ports on a net
proc net_loads {net} {
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Whether a buffer or inverter drives only a way of buffers and inverters to one output port
proc own_way {inst} {
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    if {[catch {$load getInst} cell]} {
      return 1
    }
    if {!([chain_buffer $cell] || [chain_inverter $cell]) || [[$cell findITerm Y] getNet] eq "NULL"} {
      return 0
    }
    set net [[$cell findITerm Y] getNet]
  }
}

# The pin on the way from a chain's old last net to its scan_out port at which the way on carries
# nothing else. A buffer on the way that also drives other loads (setup repair may share one
# between a flop's functional loads and its chain) stays on its flop, and the cut goes below it;
# inverters count in pairs, and the cut stands only where their count is even. Moving such a
# buffer instead gave its functional loads the new last flop's output (release run S6).
proc scan_out_cut {sink out_name} {
  set parity 0
  while {![catch {$sink getInst} inst]} {
    if {!$parity && [own_way $inst]} {
      return $sink
    }
    set parity [expr {$parity ^ [chain_inverter $inst]}]
    set found ""
    foreach load [net_loads [[$inst findITerm Y] getNet]] {
      if {[catch {$load getInst} cell]} {
        if {[$load getName] eq $out_name} {
          set found $load
        }
      } elseif {([chain_buffer $cell] || [chain_inverter $cell]) && [[$cell findITerm Y] getNet] ne "NULL"} {
        lassign [chain_loads [[$cell findITerm Y] getNet] [expr {$parity ^ [chain_inverter $cell]}]] inputs sinks
        foreach entry $sinks {
          if {[[lindex $entry 1] getName] eq $out_name} {
            set found $load
          }
        }
      }
    }
    if {$found eq ""} {
      error "scan: no way on to $out_name below [$inst getName]"
    }
    set sink $found
  }
  if {$parity} {
    error "scan: $out_name behind an odd count of inverters"
  }
  return $sink
}

# Stitch each chain again in the order of its clock arrivals, so that a link's capture clock comes
# no later than its launch clock and needs no hold cells. Flops whose names match a pinned pattern
# lead their chain; a chain ends on flops that no clock gate reaches.
proc order_scan_chains {chains band {pinned {}}} {
  set block [ord::get_db_block]
  set gated [gated_flops]
  foreach chain $chains {
    set in_name "${::scan_in_port}\[$chain\]"
    set out_name "${::scan_out_port}\[$chain\]"
    lassign [trace_chain $in_name $out_name] first_net flops out_sink last_net

    # Take the ungated flops nearest the scan ports as the chain's ends, since a port path needs no
    # clock order and a far end cost the scan_in path its setup slack
    set driver [net_driver $first_net]
    if {$driver ne ""} {
      set start [iterm_centre $driver]
    } else {
      set box [[lindex [$first_net getBTerms] 0] getBBox]
      set start [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {[catch {$out_sink getInst}]} {
      set box [$out_sink getBBox]
      set finish [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
      set finish [iterm_centre $out_sink]
    }
    set leading {}
    set others {}
    foreach inst $flops {
      set pin_leads 0
      foreach pattern $pinned {
        if {[string match $pattern [$inst getName]]} {
          set pin_leads 1
        }
      }
      if {$pin_leads} {
        lappend leading $inst
      } else {
        lappend others $inst
      }
    }
    set ends {}
    foreach place [list $start $finish] {
      set best ""
      set best_distance 1e9
      foreach inst $others {
        if {[dict exists $gated [$inst getName]] || $inst in $ends} {
          continue
        }
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "scan: no ungated flop for the ends of chain $chain"
      }
      lappend ends $best
    }
    lassign $ends first last
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $others $first] $last]
    if {[llength $leading]} {
      set others [concat [list $first] $others]
      set ordered [concat $leading [order_chain_flops $others $start $band] [list $last]]
    } else {
      set ordered [concat [list $first] [order_chain_flops $others [inst_centre $first] $band] [list $last]]
    }

    # Connect the first flop to the scan input's net, each flop to the next, the last to scan_out
    set previous $first_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set cut [scan_out_cut $out_sink $out_name]
    if {$cut ne $out_sink} {
      puts "scan: chain $chain: [[$out_sink getInst] getName] stays on the old last flop, whose other loads it drives"
    }
    $cut disconnect
    $cut connect $previous
    puts "scan: chain $chain reordered, [llength $ordered] flops"
  }
  puts "scan: [remove_unloaded_buffers] buffers without loads removed"
}
