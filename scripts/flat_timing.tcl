# Flat timing across both levels

# Read the inputs from the environment
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_path $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set port_netlist $::env(FLAT_PORT_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set port_spef $::env(FLAT_PORT_SPEF)
set top_design $::env(FLAT_TOP)
set partition_master $::env(FLAT_PARTITION)
set macro_masters $::env(FLAT_MACROS)
set path_count 10

# Check the inputs before reading any
foreach file [list $top_netlist $port_netlist $port_spef $::env(SDC_FILE) $::env(FLAT_LIMITS)] {
  if {![file exists $file]} {
    error "flat timing: missing input $file"
  }
}
if {$top_spef ne "" && ![file exists $top_spef]} {
  error "flat timing: missing input $top_spef"
}
# Check that each SPEF belongs to its level
proc spef_design {path} {
  set file [open $path]
  set head [read $file 2000]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    error "flat timing: no *DESIGN in $path"
  }
  return $design
}
foreach {path design} [list $top_spef $::env(FLAT_TOP) $port_spef $::env(FLAT_PARTITION)] {
  if {$path ne "" && [spef_design $path] ne $design} {
    error "flat timing: $path holds [spef_design $path], not $design"
  }
}
if {$corner ni {slow fast}} {
  error "flat timing: unknown corner $corner"
}

# Open the report, whose lines go to the log as well
set report [open $report_path.new w]
proc out {args} {
  puts $::report [join $args "\t"]
  puts "flat: [join $args { }]"
}
out session $mode $corner

# Read the cells of one corner; the macros have one view for every corner
set cell_libraries [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib [concat $cell_libraries $::env(FLAT_MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(FLAT_MACRO_LEF_FILES)] {
  read_lef $lef
}

# Link the top with the partition's routed netlist for each instance
read_verilog $top_netlist
read_verilog $port_netlist
link_design -hier $top_design
out netlist top $top_netlist
out netlist $partition_master $port_netlist

# Find the partition instances; linking gives each copy a module of its own, named after the instance
set partitions {}
foreach child [[[ord::get_db_block] getTopModule] getChildren] {
  set module [[$child getMaster] getName]
  if {$module eq $partition_master || $module eq "${partition_master}_[$child getName]"} {
    lappend partitions [$child getName]
  }
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  error "flat timing: no instance of $partition_master in $top_design"
}
out partitions {*}$partitions

# Read the parasitics: the top's, then each instance's by path
if {$top_spef eq ""} {
  out parasitics top none
} else {
  read_spef $top_spef
  out parasitics top $top_spef
}
foreach instance $partitions {
  read_spef -path $instance $port_spef
  out parasitics $instance $port_spef
}

# Read the constraints of the mode with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
out constraints $::env(SDC_FILE)

# Check the time unit, since every figure below is in ps
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "flat timing: the time unit is not 1 ps"
}

# Take each clock's uncertainty from the locked limits, and report its period beside the limit's
source $::env(FLAT_LIMITS)
foreach {clock_name period_ns hold_ns setup_ns} [dict get $limits $mode] {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    out clock $clock_name missing
    continue
  }
  set_clock_uncertainty -setup [expr {1000.0 * $setup_ns}] $clock
  set_clock_uncertainty -hold [expr {1000.0 * $hold_ns}] $clock
  out clock $clock_name [format %.3f [get_property $clock period]] [format %.3f [expr {1000.0 * $period_ns}]] \
    [format %.3f [expr {1000.0 * $setup_ns}]] [format %.3f [expr {1000.0 * $hold_ns}]]
}

# Count the drivers without parasitics. Tie cells and drivers whose net has no load are left out,
# since extraction writes no wire for them and they time nothing.
set annotation [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set missing {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found } $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::find_pin [get_full_name [get_ports $name]]]
  }
  if {[llength $pin] != 1} {
    error "flat timing: cannot find the unannotated driver $name"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -of_objects $net]] < 2} {
    continue
  }
  lappend missing [get_full_name $pin]
}
out annotation $unannotated $partial [llength $missing]
foreach name [lrange $missing 0 9] {
  out unannotated $name
}

# Level of a pin: its partition instance, or the top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partitions && [string first / $name] > 0} {
    return $first
  }
  return top
}

# Describe one path end: slack, ends, clocks and the levels it passes
proc path_line {kind path_end} {
  set levels {}
  foreach point [get_property $path_end points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {$level ni $levels} {
      lappend levels $level
    }
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_property $clock name]}]
  }
  out path $kind [format %.2f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] {*}$clocks [join $levels ,]
}

# Sort path ends by slack and keep the worst
proc worst_ends {path_ends} {
  set keyed [lmap path_end $path_ends {list [get_property $path_end slack] $path_end}]
  set sorted [lsort -real -index 0 $keyed]
  return [lmap item [lrange $sorted 0 [expr {$::path_count - 1}]] {lindex $item 1}]
}

# Keep the partition pins that carry data. Clocks and pins held constant in this mode are left out,
# judged at a leaf pin of the same net, since the timer keeps neither on a module's pin.
proc net_leaf {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical]} {
      return $other
    }
  }
  error "flat timing: no leaf pin on the net of [get_full_name $pin]"
}
# Driver of the net of a module's pin, where its clock arrival is read
proc net_driver_leaf {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
      return $other
    }
  }
  error "flat timing: no driver on the net of [get_full_name $pin]"
}
set partition_clock_port [expr {[info exists ::env(FLAT_PARTITION_CLOCK)] ? $::env(FLAT_PARTITION_CLOCK) : "clk"}]
set boundary_pins {}
set partition_clock_pins {}
foreach instance $partitions {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set leaf [net_leaf $pin]
    if {[lindex [split [get_full_name $pin] /] end] eq $partition_clock_port} {
      # Take the partition's clock pin by its name, and its arrival at the top's driver
      lappend partition_clock_pins $pin [net_driver_leaf $pin]
    } elseif {[get_property $leaf is_clock]} {
      continue
    } elseif {[sta::pin_sim_logic_value $leaf] ni {0 1}} {
      lappend boundary_pins $pin
    }
  }
}
out boundary_pins [llength $boundary_pins]

# Report setup and hold: worst, total, failing endpoints, worst paths, and the paths across a partition edge
foreach {check delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  out slack $check [format %.2f $wns] [format %.2f $tns] $failing
  foreach path_end [worst_ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1]] {
    path_line $check $path_end
  }
  set crossing_failures [find_timing_paths -path_delay $delay -through $boundary_pins -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set crossing_tns 0.0
  foreach path_end $crossing_failures {
    set crossing_tns [expr {$crossing_tns + [get_property $path_end slack]}]
  }
  set crossing [worst_ends [find_timing_paths -path_delay $delay -through $boundary_pins \
    -group_path_count $path_count -endpoint_path_count 1]]
  set crossing_wns [expr {[llength $crossing] ? [format %.2f [get_property [lindex $crossing 0] slack]] : "none"}]
  out crossing_slack $check $crossing_wns [format %.2f $crossing_tns] [llength $crossing_failures]
  foreach path_end $crossing {
    path_line crossing_$check $path_end
  }
}

# Register clock pins of a clock, macros and clock gates aside
proc is_register {cell} {
  set master [get_property $cell ref_name]
  # Clock gates sit on the tree, and the SRAMs are clocked early on purpose
  return [expr {$master ni $::macro_masters && ![string match ICG* $master]}]
}
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report clock arrival at the registers of each clock by level, and across both levels
set clock_means [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set by_level [dict create]
  foreach pin [register_clock_pins $clock] {
    dict lappend by_level [level_of [get_full_name $pin]] [get_property $pin arrival_max_rise]
    dict lappend by_level all [get_property $pin arrival_max_rise]
  }
  foreach level [concat top $partitions all] {
    if {![dict exists $by_level $level]} {
      out arrival $clock_name $level 0 - - -
      continue
    }
    set values [dict get $by_level $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    out arrival $clock_name $level [llength $values] [format %.2f $mean] \
      [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]]
    if {$level eq "all"} {
      dict set clock_means $clock_name $mean
    }
  }
}

# Report the arrival at each partition's clock pins, from which its own insertion counts
foreach {pin leaf} $partition_clock_pins {
  foreach clock [get_property $leaf clocks] {
    out partition_clock [get_property $clock name] [level_of [get_full_name $pin]] [get_full_name $pin] \
      [format %.2f [get_property $leaf arrival_max_rise]]
  }
}

# Find the registers at both ends of the partition pins
set ends [concat [get_fanin -to $boundary_pins -startpoints_only -only_cells] \
  [get_fanout -from $boundary_pins -endpoints_only -only_cells]]
set port_pins [dict create]
foreach cell $ends {
  if {[get_full_name $cell] eq "" || ![is_register $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}

# Report each port register's arrival against the mean of its clock over both levels
set deviations [dict create]
foreach {name pin} $port_pins {
  foreach clock [get_property $pin clocks] {
    set clock_name [get_property $clock name]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $clock_means $clock_name]} {
      continue
    }
    dict lappend deviations $clock_name [list [expr {$arrival - [dict get $clock_means $clock_name]}] $name $arrival]
  }
}
foreach clock_name [dict keys $clock_means] {
  if {![dict exists $deviations $clock_name]} {
    out port_registers $clock_name 0 - -
    continue
  }
  set sorted [lsort -real -decreasing -index 0 [lmap item [dict get $deviations $clock_name] {
    list [expr {abs([lindex $item 0])}] {*}$item
  }]]
  out port_registers $clock_name [llength $sorted] [format %.2f [dict get $clock_means $clock_name]] \
    [format %.2f [lindex $sorted 0 0]]
  foreach item [lrange $sorted 0 4] {
    lassign $item size deviation name arrival
    out port_register $clock_name $name [format %.2f $arrival] [format %.2f $deviation]
  }
}

# Mark the report complete
out end
close $report
file rename -force $report_path.new $report_path
