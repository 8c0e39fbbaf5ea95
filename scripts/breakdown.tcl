# Cell, hold, gating and power breakdown

source flow/backend.tcl
set out $::env(BREAKDOWN_OUT)
set corner $::env(BREAKDOWN_CORNER)
set activity_file $::env(BREAKDOWN_ACTIVITY)
file mkdir $out

# Open the final database at one corner with its extracted wires
puts "breakdown: $::env(STAGE_IN) at the $corner corner"
read_libraries $corner
read_db $::env(STAGE_IN)
source $::env(SETRC_TCL)
read_tree_constraints
read_spef $::env(BREAKDOWN_SPEF)
set block [ord::get_db_block]

# Escape a flat name for a pattern
proc name_pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# Annotate the workload activity, per pin and per input port
set annotated 0
set unmatched {}
if {$activity_file ne ""} {
  # Read only the file's data lines, one {rate duty} per pin or port; the code after them is skipped
  set activity_table [dict create]
  set skipped 0
  set stream [open $activity_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
      dict set activity_table [string map {\\ {}} $key] [list $rate $duty]
    } else {
      incr skipped
    }
  }
  close $stream
  set period [get_property [get_clocks clk] period]
  puts "breakdown: [dict size $activity_table] activity lines, $skipped other lines, clk period $period"
  dict for {key value} $activity_table {
    lassign $value rate duty
    set activity [expr {$rate * $period * 1e-12}]
    set pin ""
    if {[regexp {^(.+)\.([A-Za-z0-9_]+(\[[0-9]+\])?)$} $key -> inst_name pin_name]} {
      set pin [get_pins -quiet [name_pattern $inst_name]/[name_pattern $pin_name]]
    }
    if {$pin ne ""} {
      set_power_activity -pins $pin -activity $activity -duty $duty -clock clk
      incr annotated
      continue
    }
    set port [get_ports -quiet [name_pattern $key]]
    if {$port ne ""} {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk
      }
      incr annotated
      continue
    }
    lappend unmatched $key
  }
  puts "breakdown: activity of $annotated names annotated, [llength $unmatched] unmatched"
}

# Kind of an instance by its master
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    return filler
  }
  if {[string match TAPCELL* $name] || [$master isEndCap]} {
    return tap
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    return sequential
  }
  return cell
}

# Write every instance with its area and its power at this corner
puts "breakdown: writing cells"
set file [open $out/cells.tsv w]
puts $file "instance\tcell\tkind\tarea_um2\tinternal_w\tswitching_w\tleakage_w"
set scene [sta::cmd_corner]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [master_kind $master]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set power {0 0 0}
  if {$kind ne "filler" && $kind ne "tap"} {
    set cell [get_cells [name_pattern [$inst getName]]]
    set power [lrange [sta::instance_power $cell $scene] 0 2]
  }
  puts $file [join [concat [list [$inst getName] [$master getName] $kind [format %.4f $area]] $power] \t]
}
close $file

# Hold cells by name
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Follow each hold chain up to its source and down to its sinks
puts "breakdown: tracing hold chains"
set roots {}
set file [open $out/hold_cells.tsv w]
puts $file "instance\tcell\troot\tdelay_ps"
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set current $inst
  while 1 {
    set driver ""
    foreach iterm [[[$current findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [is_hold [$driver getInst]]} {
      set current [$driver getInst]
      continue
    }
    break
  }
  dict lappend roots [$current getName] [$inst getName]
  set name [name_pattern [$inst getName]]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [$current getName] [format %.2f $delay]] \t]
}
close $file

# Kind of a path's start or end point, with its clock
proc point_text {point clock} {
  set name [get_full_name $point]
  set clock_name [expr {$clock eq "" ? "" : [get_full_name $clock]}]
  # Ports have no hierarchy divider in a flat netlist
  if {[string first / $name] < 0} {
    return [join [list port $name - $name $clock_name] |]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $point]]]
  set master [$inst getMaster]
  set kind [master_kind $master]
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
    set kind port_buffer
  } elseif {$kind eq "macro"} {
    set kind [expr {[string match fakeregfile* [$master getName]] ? "sram" : "partition"}]
  } elseif {$kind eq "sequential"} {
    set kind register
  } else {
    set kind logic
  }
  return [join [list $kind [$master getName] [get_property $point lib_pin_name] [$inst getName] $clock_name] |]
}

# Write each chain: its cells, and the start and end of its worst hold path
set file [open $out/hold_chains.tsv w]
puts $file "root\tcells\tstartpoint\tendpoint\tslack_ps\tkey"
set chains_by_key [dict create]
dict for {root members} $roots {
  set path_end [find_timing_paths -path_delay min -through [get_pins [name_pattern $root]/A]]
  if {$path_end eq ""} {
    set start "none|-|-|-|"
    set end "none|-|-|-|"
    set slack ""
  } else {
    set start [point_text [get_property $path_end startpoint] [get_property $path_end startpoint_clock]]
    set end [point_text [get_property $path_end endpoint] [get_property $path_end endpoint_clock]]
    set slack [format %.2f [get_property $path_end slack]]
  }
  lassign [split $end |] end_kind end_cell end_pin end_inst end_clock
  set key [join [list $end_kind [regsub -all {\d+} $end_pin {}] $end_clock [lindex [split $start |] 0]] :]
  dict lappend chains_by_key $key [list [llength $members] $root $end]
  puts $file [join [list $root [llength $members] $start $end $slack $key] \t]
}
close $file

# Expand one typical path of each key: the chain of median length
puts "breakdown: typical hold paths of [dict size $chains_by_key] keys"
set paths_file $out/hold_paths.rpt
close [open $paths_file w]
dict for {key chains} $chains_by_key {
  set chains [lsort -integer -index 0 $chains]
  lassign [lindex $chains [expr {[llength $chains] / 2}]] count root sink
  lassign [split $sink |] sink_kind sink_cell sink_pin sink_inst
  if {$sink_kind eq "none"} {
    continue
  } elseif {$sink_kind eq "port"} {
    set endpoint [get_ports [name_pattern $sink_cell]]
  } else {
    set endpoint [get_pins [name_pattern $sink_inst]/$sink_pin]
  }
  set file [open $paths_file a]
  puts $file "breakdown path $key $root $count"
  close $file
  report_checks -path_delay min -through [get_pins [name_pattern $root]/A] -to $endpoint \
    -format full_clock_expanded -digits 2 -no_line_splits >> $paths_file
}

# Count register clock pins behind each clock gate, and its enable activity
puts "breakdown: clock gates"
set file [open $out/clock_gates.tsv w]
puts $file "gate\tregisters\tenable_rate\tenable_duty"
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set registers 0
  foreach pin [get_fanout -from [get_pins [name_pattern $name]/GCLK] -endpoints_only] {
    incr registers
  }
  incr gated $registers
  set enable {- -}
  set plain [string map {\\ {}} $name]
  if {[info exists activity_table] && [dict exists $activity_table $plain.ENA]} {
    set enable [dict get $activity_table $plain.ENA]
  }
  puts $file [join [concat [list $name $registers] $enable] \t]
}
close $file

# Write the totals, and the names that the activity did not match
set file [open $out/totals.tsv w]
puts $file "corner\t$corner"
foreach clock [all_clocks] {
  puts $file "register_clock_pins_[get_full_name $clock]\t[llength [register_clock_pins [get_full_name $clock]]]"
}
puts $file "gated_register_clock_pins\t$gated"
puts $file "activity_annotated\t$annotated"
puts $file "activity_unmatched\t[llength $unmatched]"
puts $file "activity_other_lines\t[expr {[info exists skipped] ? $skipped : 0}]"
close $file
set file [open $out/unmatched.txt w]
puts $file [join $unmatched \n]
close $file

# Report power by the tool's groups for the comparison with the per-instance sums
report_power > $out/report_power.rpt
puts "breakdown: done, $out"
