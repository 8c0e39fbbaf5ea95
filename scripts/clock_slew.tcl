# Clock tree slew of one level

# Read the inputs from the environment
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set report_path $::env(SLEW_REPORT)
set database $::env(SLEW_DB)
set spef $::env(SLEW_SPEF)
set limits $::env(SLEW_LIMITS)
set worst_count 10
foreach file [list $database $spef $::env(SDC_FILE)] {
  if {![file exists $file]} {
    error "clock slew: missing input $file"
  }
}
if {$corner ni {slow fast}} {
  error "clock slew: unknown corner $corner"
}
if {![llength $limits]} {
  error "clock slew: no limit given"
}

# Open the report, whose lines go to the log as well
set report [open $report_path.new w]
proc out {args} {
  puts $::report [join $args "\t"]
  puts "clock_slew: [join $args { }]"
}
out session $mode $corner

# Read the corner's cells and macro views, the final layout and its extracted wires
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $database
read_spef $spef
out layout $database
out parasitics $spef

# Read the constraints of the mode with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
out constraints $::env(SDC_FILE)
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "clock slew: the time unit is not 1 ps"
}

# Count the drivers that the SPEF leaves without wires, since their slews would be too small
set annotation [sta::redirect_string_begin]
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
out annotation $unannotated

# Name the kind of a tree pin's cell
proc pin_kind {inst iterm} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[get_property $pin is_register_clock]} {
    return register
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return logic
}

# Walk each clock from its source ports over the nets of the layout. Buffers, inverters, gates
# and muxes pass the clock on; registers, SRAMs and partitions end it.
set block [ord::get_db_block]
set reached_registers [dict create]
foreach {pattern limit} $limits {
  set clocks [get_clocks -quiet $pattern]
  if {![llength $clocks]} {
    out missing $pattern
    continue
  }
  foreach clock $clocks {
    set clock_name [get_property $clock name]
    set measured {}
    set nets {}
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        error "clock slew: clock $clock_name has no port [get_full_name $source]"
      }
      lappend measured [list port [get_full_name $source] [sta::find_pin [get_full_name $source]]]
      lappend nets [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "clock slew: no timing pin for $name"
        }
        set kind [pin_kind $inst $iterm]
        lappend measured [list $kind $name $pin]
        if {$kind eq "register"} {
          dict set reached_registers [get_full_name $pin] 1
        }
        if {$kind in {macro register}} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }

    # Measure every pin of the tree, the worst of rise and fall
    set counts [dict create port 0 buffer 0 gate 0 logic 0 register 0 macro 0]
    set over {}
    set slews {}
    foreach entry $measured {
      lassign $entry kind name pin
      dict incr counts $kind
      set slew [get_property $pin slew_max]
      lappend slews [list $slew $kind $name]
      if {$slew > $limit} {
        lappend over $name
      }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_kind worst_name
    out clock $clock_name [llength $measured] [format %.2f $limit] [format %.2f $worst] [llength $over] $worst_name
    out kinds $clock_name {*}[dict get $counts]
    # Margin of every pin to the limit, in bands of ps: over it, within 5, 5 to 10, 10 to 20, and more
    set bands [dict create over 0 below_5 0 below_10 0 below_20 0 rest 0]
    set kind_worst [dict create]
    foreach entry $slews {
      lassign $entry slew kind name
      set margin [expr {$limit - $slew}]
      if {$margin < 0} {
        dict incr bands over
      } elseif {$margin < 5} {
        dict incr bands below_5
      } elseif {$margin < 10} {
        dict incr bands below_10
      } elseif {$margin < 20} {
        dict incr bands below_20
      } else {
        dict incr bands rest
      }
      if {![dict exists $kind_worst $kind]} {
        dict set kind_worst $kind $slew
      }
    }
    out margin $clock_name {*}[dict values $bands]
    foreach kind [dict keys $kind_worst] {
      out kind_worst $clock_name $kind [dict get $counts $kind] [format %.2f [dict get $kind_worst $kind]]
    }
    foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
      lassign $entry slew kind name
      out worst $clock_name [format %.2f $slew] $kind $name
    }
  }
}

# Count the register clock pins that no walk reached
set registers 0
set unreached {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    continue
  }
  incr registers
  if {![dict exists $reached_registers [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
out registers $registers [llength $unreached]
foreach name [lrange $unreached 0 9] {
  out unreached $name
}

# Mark the report complete
out end
close $report
file rename -force $report_path.new $report_path
