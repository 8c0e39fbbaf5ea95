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

# Place two trunk buffers, each below the middle of its half of the buffers' row. One trunk for
# all sixteen gates took their clock pins to 70.8 ps of slew at the slow corner (run S5), over the
# SDC's 60 ps.
set xs {}
foreach sram [array names sram_pins] {
  lappend xs [lindex [iterms_centroid $sram_pins($sram)] 0]
}
set row_x0 [tcl::mathfunc::min {*}$xs]
set row_x1 [tcl::mathfunc::max {*}$xs]
set trunk_x [expr {($row_x0 + $row_x1) / 2.0}]
set trunk_y [expr {$y - $sram_trunk_gap}]
set trunks {}
foreach half {0 1} half_x [list [expr {($row_x0 + $trunk_x) / 2.0}] [expr {($trunk_x + $row_x1) / 2.0}]] {
  lappend trunks [place_clock_buffer $sram_trunk_buffer sram_clock_trunk_buffer_$half sram_clock_trunk_$half \
    $half_x $trunk_y]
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
  set buffer [place_clock_buffer $sram_clock_buffer sram_clock_buffer_$sram sram_clock_$sram $x $y]

  # Put the buffer between the gate and the SRAM's clock pin, and hang the gate on its half's trunk
  set gate [buffer_sram_pin [lindex $sram_pins($sram) 0] $buffer]
  set trunk [lindex $trunks [expr {$x < $trunk_x ? 0 : 1}]]
  [$gate findITerm CLK] connect [[$trunk findITerm Y] getNet]
  lappend sram_buffers [list $sram $buffer $x $y $gate]
  puts [format "cts: SRAM %s, buffer at %.1f %.1f" $sram $x $y]
}

# Feed both trunks from the tree net that fits the first guess of their delay
lassign [nearest_tree_net $candidates $trunk_x $trunk_y $target $sram_trunk_delay 0.0 1e9] feed centre arrival
foreach trunk $trunks {
  [$trunk findITerm A] connect $feed
}
detailed_placement
estimate_parasitics -placement

# Move the trunks once to the tree net that fits their measured delay, from their feed's driver to
# the SRAM clock pins' mean arrival
set pin_names [lmap iterm $sram_iterms {iterm_name $iterm}]
lassign [arrival_figures [lmap name $pin_names {get_pins $name}]] pin_mean
set delay [expr {$pin_mean - [pin_arrival [iterm_name [net_driver $feed]]]}]
lassign [nearest_tree_net $candidates $trunk_x $trunk_y $target $delay 0.0 1e9] next centre arrival
if {$next ne $feed} {
  foreach trunk $trunks {
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $next
  }
}
estimate_parasitics -placement
puts [format "cts: SRAM trunks, %.1f ps to the pins, fed from %s (driver at %.1f ps)" $delay [$next getName] $arrival]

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
