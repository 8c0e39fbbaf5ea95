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

# Build the tree from clk at the middle of the south edge, and read the constraints again behind it
build_clock_trees

# Give each SRAM clock pin one clock buffer, fed from the register tree net whose driver switches
# about sram_clock_lead before the registers' mean arrival; a bare tree net would carry the 25 fF
# pins and slow its own registers
lassign [arrival_figures [register_clock_pins]] mean least most
set target [expr {$mean - $sram_clock_lead}]
puts [format "cts: registers' mean arrival %.1f ps (%.1f to %.1f), SRAM clock target %.1f ps" $mean $least $most $target]

# List the tree nets with their drivers' places and arrivals
set candidates [tree_candidates [[ord::get_db_block] findNet clk]]
puts "cts: [llength $candidates] tree nets"

# Number the SRAM clock pins by macro and pin. One buffer for both pins of a macro drove 50 fF
# through the 33 um wire up to the pins and reached 89 ps of slew there at the slow corner,
# over the SDC's 60 ps (runs/clock_slew.rst).
foreach iterm $sram_iterms {
  lappend macro_pins([[$iterm getInst] getName]) $iterm
}
set sram 0
foreach name [lsort -dictionary [array names macro_pins]] {
  set pins [lmap iterm $macro_pins($name) {list [[$iterm getMTerm] getName] $iterm}]
  foreach entry [lsort -index 0 $pins] {
    set sram_pins($sram) [list [lindex $entry 1]]
    incr sram
  }
}

# Place each buffer below the macro row, under its SRAM's clock pins: the rails in the channels
# between the macros join the grid only through the channel's own vias, and buffers there broke
# the IR limit, at the pins and 6 um below them (runs/b1_signoff.rst)
set row_bottom 1e9
foreach iterm $sram_iterms {
  set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]])}]
}
# Stand each buffer a little into the channel from its macro's pin edge. Along the edge the
# access vias of the data pins fill the M5 tracks, and a clock wire there took 66.9 ps of slew
# through M3 and M4 detours (runs/clock_slew.rst).
set sram_buffers {}
foreach sram [lsort -integer [array names sram_pins]] {
  set x [lindex [iterms_centroid $sram_pins($sram)] 0]
  set box [[[lindex $sram_pins($sram) 0] getInst] getBBox]
  set macro_centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x [expr {$x > $macro_centre ? $x + $sram_clock_buffer_offset : $x - $sram_clock_buffer_offset}]
  set y [expr {$row_bottom - $sram_clock_buffer_gap}]
  set buffer [place_clock_buffer $sram_clock_buffer sram_clock_buffer_$sram sram_clock_$sram $x $y]

  # Connect the buffer to the SRAM's clock pins and to a tree net
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $sram_pins($sram) {
    $iterm connect $net
  }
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
  set pin_name [iterm_name [lindex $sram_pins($sram) 0]]
  lassign [refeed_sram_buffer $buffer $pin_name $x $y $candidates $target] delay feed arrival
  puts [format "cts: SRAM %s, buffer and wire %.1f ps, fed from %s (driver at %.1f ps)" $sram $delay [$feed getName] $arrival]
}
estimate_parasitics -placement

# Worst slew over the loads of a net, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

# Move buffers off feeds whose loads the added wire pushed over the tree's slew target, and keep
# other buffers off those feeds. A weak leaf buffer feeding an SRAM buffer 60 um away, and a
# level-one net feeding four, reached 81 ps at the slow corner (runs/clock_slew.rst).
for {set round 0} {$round < $sram_feed_rounds} {incr round} {
  set moved 0
  foreach entry $sram_buffers {
    lassign $entry sram buffer x y
    set feed [[$buffer findITerm A] getNet]
    set slew [net_load_slew $feed]
    if {$slew <= $clock_max_slew} {
      continue
    }
    set sram_feeds([$feed getName]) $sram_feed_barred
    set pin_name [iterm_name [lindex $sram_pins($sram) 0]]
    lassign [refeed_sram_buffer $buffer $pin_name $x $y $candidates $target] delay next arrival
    estimate_parasitics -placement
    puts [format "cts: SRAM %s, feed %s at %.1f ps of slew, moved to %s (driver at %.1f ps)" \
      $sram [$feed getName] $slew [$next getName] $arrival]
    incr moved
  }
  if {!$moved} {
    break
  }
}
foreach entry $sram_buffers {
  set feed [[[lindex $entry 1] findITerm A] getNet]
  puts [format "cts: SRAM %s, feed %s, load slew %.1f ps" [lindex $entry 0] [$feed getName] [net_load_slew $feed]]
}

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

# Stitch the chains again by clock arrival, so that their links need few hold cells
source flow/scan_order.tcl
order_scan_chains [lsearch -all [lrepeat $scan_chains x] x] $scan_order_band
estimate_parasitics -placement

# Repair setup behind the tree, then hold at both corners
repair_behind_tree

# Report and save the stage
estimate_parasitics -placement
report_backend_stage cts
save_stage
