# Settings of the stages after placement

source flow/settings.tcl

# Clock tree cells and limits, in the libraries' units (ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 50

# SRAM clock pins: taken from the tree this much before the registers' mean arrival, since
# every SRAM input needs 50 ps of hold; one buffer for each SRAM, below the macro row
set sram_clock_pins {rclk wclk}
set sram_clock_lead 60
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer_gap 1.5
# Feeds: first guess of buffer and wire delay, reach, allowed miss of the target, and the cost
# in ps for each SRAM buffer that a tree net feeds already
set sram_clock_buffer_delay 80.0
set sram_clock_reach 80.0
set sram_clock_window 25.0
set sram_feed_share 10.0

# Repair margins: hold covers the flat top, 4 to 6 ps worse than the block alone
set setup_margin 10
set hold_margin 6

# Routing; fill of each threshold voltage, since rows keep one implant between neighbours
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
# M6 carries the supply straps and pins: keep less of it back, or a few edges overflow there
set top_layer_adjustment 0.10
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Open a stage with the slow and the fast corner, macros' views in both
proc open_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    set cells [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
    foreach lib [concat $cells $::env(MACRO_LIB_FILES)] {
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
    set master [[$inst getMaster] getName]
    if {$master ne $::adaptive_master && $master ne $::escape_master} {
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

# Full name of an instance pin for the timer
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest rising arrival at a pin, in ps
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Clock pins of the registers
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers on port paths: those that inputs reach and those that reach outputs;
# scan_en aside, which sign-off holds by case analysis, and clock gates aside
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [list clk $::scan_enable_port]} {
      lappend inputs $port
    }
  }
  set from_inputs [get_fanout -from $inputs -endpoints_only -only_cells]
  set to_outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
  set pins [dict create]
  foreach cell [concat $from_inputs $to_outputs] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master] || [string match ICG* $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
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
  }
  set area_report [open $base.area.rpt]
  puts $file "design_area [string trim [read $area_report]]"
  close $area_report
  close $file
}
