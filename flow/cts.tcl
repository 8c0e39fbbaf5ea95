# Clock tree stage

source flow/backend.tcl
open_corners
read_constraints
set_clock_wires

# Take the SRAM clock gates off the clock before the tree, so that the tree builder leaves the
# SRAMs off its macro tree; the gates join the register tree afterwards
set sram_iterms [sram_clock_iterms]
set sram_gates [lmap iterm $sram_iterms {sram_pin_gate $iterm}]
set clock_net [[[lindex $sram_gates 0] findITerm CLK] getNet]
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off [$clock_net getName]"

# Build the tree from clk at the middle of the south edge, and read the constraints again behind it
build_clock_trees

# Give each SRAM clock pin one clock buffer behind its gate, and feed the gates from one trunk
# buffer below the macro row, hung on the register tree net whose driver switches about
# sram_clock_lead, and the gates' and buffers' delay, before the registers' mean arrival. Fed one by
# one, the gates needed tree nets about 95 ps ahead of the pins, which only the tree's top levels
# offer, and five gates on one such net took its slew to 100 ps.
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
set y [expr {$row_bottom - $sram_clock_buffer_gap}]

# Place the trunk buffer below the middle of the buffers' row
set xs {}
foreach sram [array names sram_pins] {
  lappend xs [lindex [iterms_centroid $sram_pins($sram)] 0]
}
set trunk_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set trunk_y [expr {$y - $sram_trunk_gap}]
set trunk [place_clock_buffer $sram_trunk_buffer sram_clock_trunk_buffer sram_clock_trunk $trunk_x $trunk_y]
set trunk_net [[$trunk findITerm Y] getNet]

# Stand each buffer a little into the channel from its macro's pin edge. Along the edge the
# access vias of the data pins fill the M5 tracks, and a clock wire there took 66.9 ps of slew
# through M3 and M4 detours (runs/clock_slew.rst).
set sram_buffers {}
foreach sram [lsort -integer [array names sram_pins]] {
  set x [lindex [iterms_centroid $sram_pins($sram)] 0]
  set box [[[lindex $sram_pins($sram) 0] getInst] getBBox]
  set macro_centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x [expr {$x > $macro_centre ? $x + $sram_clock_buffer_offset : $x - $sram_clock_buffer_offset}]
  set buffer [place_clock_buffer $sram_clock_buffer sram_clock_buffer_$sram sram_clock_$sram $x $y]

  # Put the buffer between the gate and the SRAM's clock pin, and hang the gate on the trunk
  set gate [buffer_sram_pin [lindex $sram_pins($sram) 0] $buffer]
  [$gate findITerm CLK] connect $trunk_net
  lappend sram_buffers [list $sram $buffer $x $y $gate]
  puts [format "cts: SRAM %s, buffer at %.1f %.1f" $sram $x $y]
}

# Feed the trunk from the tree net that fits the first guess of its delay
lassign [nearest_tree_net $candidates $trunk_x $trunk_y $target $sram_trunk_delay 0.0 1e9] feed centre arrival
[$trunk findITerm A] connect $feed
detailed_placement
estimate_parasitics -placement

# Move the trunk once to the tree net that fits its measured delay, from its feed's driver to the
# SRAM clock pins' mean arrival
set pin_names [lmap iterm $sram_iterms {iterm_name $iterm}]
lassign [arrival_figures [lmap name $pin_names {get_pins $name}]] pin_mean
set delay [expr {$pin_mean - [pin_arrival [iterm_name [net_driver $feed]]]}]
lassign [nearest_tree_net $candidates $trunk_x $trunk_y $target $delay 0.0 1e9] next centre arrival
if {$next ne $feed} {
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $next
}
estimate_parasitics -placement
puts [format "cts: SRAM trunk, %.1f ps to the pins, fed from %s (driver at %.1f ps)" $delay [$next getName] $arrival]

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
