# Settings of the stages after placement

source flow/settings.tcl

# Clock tree cells and limits, in the libraries' units (ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# The tree's target stays 10 ps under the SDC's clock slew limit of 60 ps, which extraction needs
set clock_max_slew 50

# SRAM clock pins (flow/settings.tcl): taken from the tree this much before the registers' mean
# arrival, since every SRAM input needs 50 ps of hold. Each pin has a clock gate of its own in the
# RTL; the gate stands beside one buffer that drives the pin.
set sram_clock_lead 60
set sram_clock_buffer BUFx16f_ASAP7_75t_L
# Feeds: first guess of gate, buffer and wire delay, reach, allowed miss of the target, and the cost
# in ps for each SRAM buffer that a tree net feeds already
set sram_clock_buffer_delay 115.0
set sram_clock_reach 80.0
set sram_clock_window 25.0
set sram_feed_share 10.0

# Scan chains are stitched again behind the tree in bands of clock arrival this wide (ps), so that
# a link inside a band needs no hold cell
set scan_order_band 4.0

# Repair margins: hold covers the flat top, 4 to 6 ps worse than the block alone
set setup_margin 10
set hold_margin 6
set hold_long_setup_margin 40

# Fill of each threshold voltage, since rows keep one implant between neighbours
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Open a stage with the slow and the fast corner, each with its macros' views
proc open_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(STAGE_IN)
  set_dont_use $::env(DONT_USE)
  source $::env(SETRC_TCL)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extract the routed wires and annotate them at each corner (one rule set serves both)
proc extract_corners {} {
  set spef $::env(STAGE_OUT).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Estimate clock wires on the clock layer
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Read the constraints behind a built tree: budgets then count from the propagated mean arrival
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Clock pins of the SRAMs as a list of {instance pin}
proc sram_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::sram_clock_pins} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Clock gate that drives an SRAM clock pin
proc sram_pin_gate {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: no clock gate drives [iterm_name $iterm]"
  }
  return [$driver getInst]
}

# Put a placed buffer between an SRAM clock pin and its gate, and the gate beside the buffer
proc buffer_sram_pin {iterm buffer} {
  set gate [sram_pin_gate $iterm]
  set gated_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect $gated_net
  set box [$buffer getBBox]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {[$box xMin] - $width}] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gate
}

# Clock pins of the partitions, sorted by instance name
proc partition_clock_iterms {} {
  set found {}
  if {![info exists ::partition_master]} {
    return $found
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend found [list [$inst getName] [$inst findITerm $::partition_clock_pin]]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Mean clock arrival at the partition's registers behind its clock pin, at the slow corner, in ps,
# as its abstract states it
proc partition_insertion {} {
  set file [open $::env(PARTITION_CLOCK)]
  set text [read $file]
  close $file
  if {![regexp {clock_arrival_mean_ps ([0-9.]+)} $text -> mean]} {
    error "no clock_arrival_mean_ps in $::env(PARTITION_CLOCK)"
  }
  return $mean
}

# Full name of an instance pin for the timer
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising arrival at a pin, in ps
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Whether a timer cell is a macro: an SRAM or a partition
proc is_macro_cell {cell} {
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# Clock pins of the registers of one clock, macros aside
proc register_clock_pins {{clock clk}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro_cell [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers of one clock on port paths: those that inputs reach and those that
# reach outputs; clock ports and scan_en aside, which sign-off holds by case analysis, and clock
# gates and macros aside
proc port_register_clock_pins {{clock clk}} {
  set skipped [list $::scan_enable_port]
  foreach source [all_clocks] {
    foreach port [get_property $source sources] {
      lappend skipped [get_full_name $port]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set clock_pins [dict create]
  foreach pin [register_clock_pins $clock] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set from_inputs [get_fanout -from $inputs -endpoints_only -only_cells]
  set to_outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
  set pins [dict create]
  foreach cell [concat $from_inputs $to_outputs] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]] || [is_macro_cell $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [dict exists $clock_pins [get_full_name $pin]]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Register clock pins behind clock gates
proc gated_register_clock_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

# Centre of an instance pin in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Centre of a group of instance pins in microns
proc iterms_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Make a clock buffer at a place, driving a new clock net
proc place_clock_buffer {master_name name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Driver pin of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the nets of a register tree: the root and those behind its buffers, gates and registers
# aside, and the buffers whose names match a skipped pattern
proc tree_nets {root {skipped {}}} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        continue
      }
      set skip 0
      foreach pattern $skipped {
        if {[string match $pattern [$inst getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

# List the tree nets that a cell drives, with their drivers' places and arrivals
proc tree_candidates {root {skipped {}}} {
  set candidates {}
  foreach net [tree_nets $root $skipped] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lappend candidates [list $net [iterm_centre $driver] [pin_arrival [iterm_name $driver]]]
  }
  return $candidates
}

# Tree net whose driver arrival plus a buffer's delay, and a wire delay for each um, lies nearest
# the target, within reach of a point; returns the candidate, its distance and its miss
proc nearest_tree_net {candidates x y target buffer_delay {wire_delay 0.0} {reach ""}} {
  if {$reach eq ""} {
    set reach $::sram_clock_reach
  }
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net centre arrival
    lassign $centre nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $reach} {
      continue
    }
    # Cost: miss of the target arrival, 1 ps for each 5 um of wire, and a share for each SRAM buffer
    # that the net feeds already, which slows its own registers
    set fed [expr {[info exists ::sram_feeds([$net getName])] ? $::sram_feeds([$net getName]) : 0}]
    set miss [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
    set cost [expr {$miss + 0.2 * $distance + $::sram_feed_share * $fed}]
    # Take a net that misses the target by far only where no other is in reach
    if {$miss > $::sram_clock_window} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [concat $candidate $distance $miss]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $reach um of $x $y"
  }
  return $best
}

# Move an SRAM clock gate once to the tree net that fits its measured delay, from its feed's
# driver to the SRAM's clock pin; returns that delay, the feed and its driver's arrival
proc refeed_sram_gate {input pin_name x y candidates target} {
  set feed_arrival [pin_arrival [iterm_name [net_driver [$input getNet]]]]
  set delay [expr {[pin_arrival $pin_name] - $feed_arrival}]
  incr ::sram_feeds([[$input getNet] getName]) -1
  lassign [nearest_tree_net $candidates $x $y $target $delay] feed centre arrival
  if {$feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
  }
  incr ::sram_feeds([$feed getName])
  return [list $delay $feed $arrival]
}

# Build the trees of buffers only, legalize, and read the constraints again behind them
proc build_clock_trees {} {
  set_max_transition $::clock_max_slew -clock_path [all_clocks]
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer
  detailed_placement
  estimate_parasitics -placement
  read_tree_constraints
  estimate_parasitics -placement
}

# Repair hold at both corners; a level's delay cells serve here alone, since setup repair took
# them as buffers, and their slew on long wires broke the limit (runs/q2_top_backend.rst). A first
# pass may take only the level's longest delay cell, with buffers barred: with every cell free the
# repair strung up to four short delay cells on a path that needs 85 ps (ring_clk, 100 ps of hold
# uncertainty), where three long ones serve. The first pass keeps hold_long_setup_margin of setup
# slack, since a long cell (80 ps at SS) on the top's one-cycle allocator path left it 12.7 ps,
# which flat timing and the late change need; such paths are left to the second pass, which takes
# every delay cell.
proc repair_hold {} {
  if {[info exists ::hold_long_cells]} {
    unset_dont_use $::hold_long_cells
    set_dont_use $::hold_pass_barred
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_long_setup_margin
    unset_dont_use $::hold_pass_barred
    set_dont_use $::env(DONT_USE)
  }
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

# Repair setup behind the tree, then hold at both corners, and legalize; the hold misses before
# repair are kept for the run records
proc repair_behind_tree {} {
  repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin
  report_checks -path_delay min -corner fast -group_path_count 100000 -format end > $::env(STAGE_OUT).hold_before.rpt
  repair_hold
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  connect_supplies
}

# Latest rising arrival figures over pins: mean, least, most, in ps
proc arrival_figures {pins} {
  set sum 0.0
  set least 1e9
  set most -1e9
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $value}]
    set least [expr {min($least, $value)}]
    set most [expr {max($most, $value)}]
  }
  return [list [expr {$sum / max(1, [llength $pins])}] $least $most]
}

# Write slack, hold at both corners, clock and size figures of a stage
proc report_backend_stage {name} {
  set base $::env(STAGE_OUT)
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $master_name] || [string match FILLER* $master_name]
        || [string match DECAP* $master_name]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $base.setup.rpt
  report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $base.hold_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $base.hold_fast.rpt
  report_design_area > $base.area.rpt
  set file [open $base.summary w]
  puts $file "stage $name"
  puts $file [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
  puts $file [format "setup_wns_fast_ps %.1f" [worst_slack -max -corner fast]]
  puts $file [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
  puts $file [format "hold_tns_slow_ps %.1f" [total_negative_slack -min -corner slow]]
  puts $file [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  puts $file [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
  puts $file "standard_cells $cells"
  puts $file [format "standard_cell_area_um2 %.1f" $area]
  if {[info exists ::clock_tree_built]} {
    # Clock figures at the slow corner: insertion delay, spread, port registers against the mean
    set skew_file [open $base.skew.rpt w]
    close $skew_file
    foreach corner {slow fast} {
      report_clock_skew -setup -corner $corner >> $base.skew.rpt
      report_clock_latency -corner $corner >> $base.skew.rpt
    }
    lassign [arrival_figures [register_clock_pins]] mean least most
    puts $file [format "clock_insertion_mean_ps %.1f" $mean]
    puts $file [format "clock_arrival_spread_ps %.1f (%.1f to %.1f)" [expr {$most - $least}] $least $most]
    set port_pins [port_register_clock_pins]
    lassign [arrival_figures $port_pins] port_mean port_least port_most
    puts $file [format "port_registers %d, arrival %.1f to %.1f, worst from mean %.1f ps" [llength $port_pins] \
      $port_least $port_most [expr {max($port_most - $mean, $mean - $port_least)}]]
    set gated [gated_register_clock_pins]
    set gated_ports [lmap pin $port_pins {expr {[dict exists $gated [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
    puts $file "gated_port_registers [llength $gated_ports] [lrange $gated_ports 0 9]"
    lassign [arrival_figures [lmap iterm [sram_clock_iterms] {get_pins [iterm_name $iterm]}]] sram_mean sram_least sram_most
    puts $file [format "sram_clock_arrival_ps %.1f to %.1f (lead %.1f to %.1f)" $sram_least $sram_most \
      [expr {$mean - $sram_most}] [expr {$mean - $sram_least}]]

    # Partitions: clock pin, and the registers behind it against the top's mean
    set partition_iterms [partition_clock_iterms]
    if {[llength $partition_iterms]} {
      set insertion [partition_insertion]
      foreach iterm $partition_iterms {
        set arrival [pin_arrival [iterm_name $iterm]]
        puts $file [format "partition_clock %s pin %.1f ps, registers %.1f ps, %+.1f from the mean" \
          [[$iterm getInst] getName] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
      }
    }

    # Other clocks: insertion delay and spread
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      if {$clock_name eq "clk"} {
        continue
      }
      set pins [register_clock_pins $clock_name]
      if {[llength $pins]} {
        lassign [arrival_figures $pins] other_mean other_least other_most
        puts $file [format "%s_insertion_mean_ps %.1f, spread %.1f (%.1f to %.1f)" $clock_name $other_mean \
          [expr {$other_most - $other_least}] $other_least $other_most]
      }
    }
  }
  set area_report [open $base.area.rpt]
  puts $file "design_area [string trim [read $area_report]]"
  close $area_report
  close $file
}
