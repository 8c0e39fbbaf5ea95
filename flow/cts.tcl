# Clock tree stage

source flow/backend.tcl
open_corners
read_constraints
set_clock_wires

# Take the SRAM clock pins off the clock before the tree, so that the tree builder leaves them
# off its macro tree; they join the register tree afterwards
set sram_iterms [sram_clock_iterms]
set clock_net [[lindex $sram_iterms 0] getNet]
foreach iterm $sram_iterms {
  $iterm disconnect
}
puts "cts: [llength $sram_iterms] SRAM clock pins taken off [$clock_net getName]"

# Build the tree from clk at the middle of the south edge, of buffers only
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
detailed_placement

# Read the constraints again behind the tree
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement

# Find the nets of the register tree: buffers behind clk, gates and registers aside
proc tree_nets {root} {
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
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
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

# Centre of an instance pin in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Tree net whose driver arrival plus a buffer's delay lies nearest the target, near a point
proc nearest_tree_net {candidates x y target buffer_delay} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net centre arrival
    lassign $centre nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $::sram_clock_reach} {
      continue
    }
    # Cost: miss of the target arrival, 1 ps for each 5 um of wire, and a share for each SRAM buffer
    # that the net feeds already, which slows its own registers
    set fed [expr {[info exists ::sram_feeds([$net getName])] ? $::sram_feeds([$net getName]) : 0}]
    set miss [expr {abs($arrival + $buffer_delay - $target)}]
    set cost [expr {$miss + 0.2 * $distance + $::sram_feed_share * $fed}]
    # Take a net that misses the target by far only where no other is in reach
    if {$miss > $::sram_clock_window} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $::sram_clock_reach um of $x $y"
  }
  return $best
}

# Give each SRAM one clock buffer near its clock pins, fed from the register tree net whose
# driver switches about sram_clock_lead before the registers' mean arrival; a bare tree net
# would carry the 25 fF pins and slow its own registers
lassign [arrival_figures [register_clock_pins]] mean least most
set target [expr {$mean - $sram_clock_lead}]
puts [format "cts: registers' mean arrival %.1f ps (%.1f to %.1f), SRAM clock target %.1f ps" $mean $least $most $target]

# List the tree nets with their drivers' places and arrivals
set candidates {}
foreach net [tree_nets [[ord::get_db_block] findNet clk]] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set arrival [get_property [get_pins [iterm_name $driver]] arrival_max_rise]
  lappend candidates [list $net [iterm_centre $driver] $arrival]
}
puts "cts: [llength $candidates] tree nets"

# Group the SRAM clock pins by macro
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach iterm $sram_iterms {
  lappend macro_pins([[$iterm getInst] getName]) $iterm
}
set sram 0
foreach name [lsort -dictionary [array names macro_pins]] {
  set sram_pins($sram) $macro_pins($name)
  incr sram
}

# Place each buffer below the macro row, under its SRAM's clock pins: the rails in the channels
# between the macros join the grid only through the channel's own vias, and buffers there broke
# the IR limit, at the pins and 6 um below them (runs/b1_signoff.rst)
set row_bottom 1e9
foreach iterm $sram_iterms {
  set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]])}]
}
set sram_buffers {}
foreach sram [lsort -integer [array names sram_pins]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sram_pins($sram) {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $sram_pins($sram)]}]
  set y [expr {$row_bottom - $sram_clock_buffer_gap}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED

  # Connect the buffer to the SRAM's clock pins and to a tree net
  set net [odb::dbNet_create $block sram_clock_$sram]
  $net setSigType CLOCK
  foreach iterm $sram_pins($sram) {
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [nearest_tree_net $candidates $x $y $target $sram_clock_buffer_delay] feed centre arrival
  [$buffer findITerm A] connect $feed
  incr sram_feeds([$feed getName])
  lappend sram_buffers [list $sram $buffer $x $y]
  puts [format "cts: SRAM %s, buffer at %.1f %.1f on %s (driver at %.1f ps)" $sram $x $y [$feed getName] $arrival]
}
detailed_placement
estimate_parasitics -placement

# Move each buffer once to the tree net that fits its measured delay
foreach entry $sram_buffers {
  lassign $entry sram buffer x y
  set input [$buffer findITerm A]
  set feed_arrival [get_property [get_pins [iterm_name [net_driver [$input getNet]]]] arrival_max_rise]
  set pin_arrival [get_property [get_pins [iterm_name [lindex $sram_pins($sram) 0]]] arrival_max_rise]
  set delay [expr {$pin_arrival - $feed_arrival}]
  incr sram_feeds([[$input getNet] getName]) -1
  lassign [nearest_tree_net $candidates $x $y $target $delay] feed centre arrival
  if {$feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
  }
  incr sram_feeds([$feed getName])
  puts [format "cts: SRAM %s, buffer and wire %.1f ps, fed from %s (driver at %.1f ps)" $sram $delay [$feed getName] $arrival]
}
estimate_parasitics -placement

# Report the SRAM clock buffers and arrivals
foreach entry $sram_buffers {
  set buffer [lindex $entry 1]
  lassign [$buffer getLocation] bx by
  puts [format "cts: %s placed at %.2f %.2f" [$buffer getName] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
  report_dcalc -from [get_pins [$buffer getName]/A] -to [get_pins [$buffer getName]/Y] -corner slow
}
foreach iterm $sram_iterms {
  puts [format "cts: %s at %.1f ps" [iterm_name $iterm] [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]]
}

# Repair setup behind the tree, then hold at both corners
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Keep the hold misses before repair for the run records
report_checks -path_delay min -corner fast -group_path_count 100000 -format end > $::env(STAGE_OUT).hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report and save the stage
estimate_parasitics -placement
report_backend_stage cts
save_stage
