# Clock domains and the north strip group

# Name the clock port behind a clock pin, through clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the group that keeps the ring domain in the north strip, made on first use
proc north_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup north_strip]
  if {$group ne "NULL"} {
    return $group
  }
  set core [$block getCoreArea]
  set y0 [ord::microns_to_dbu $::north_y0]
  set region [odb::dbRegion_create $block north_strip]
  odb::dbBox_create $region [$core xMin] $y0 [$core xMax] [$core yMax]
  $region setRegionType EXCLUSIVE
  return [odb::dbGroup_create $region north_strip]
}

# Put the ring domain's cells into the north strip group: its registers and clock gates,
# the registers of north_units, fixed cells in the strip, cells that feed only north pins
# or north cells, and cells with at least half of their input nets from the north (two or
# more). The last rule keeps the read multiplexer of the ring-to-core FIFO in the strip, so
# that its 76-bit output, not its 608 storage bits, crosses u_port0 and u_port1. The scan
# enable reaches every band and counts as no north input. Core logic then stays in the
# centre band, although the north strip lies as near to the control pins of u_port0.
proc assign_north {} {
  set block [ord::get_db_block]
  set group [north_group]
  set die_top [[$block getDieArea] yMax]
  set strip_y0 [[lindex [[$group getRegion] getBoundaries] 0] yMin]
  set north [dict create]
  foreach inst [$group getInsts] {
    dict set north [$inst getName] 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "FIRM" || $status eq "LOCKED"} {
      if {[lindex [$inst getLocation] 1] >= $strip_y0} {
        dict set north [$inst getName] 1
        $group addInst $inst
      }
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set unit [lindex [split [$inst getName] .] 0]
      if {[clock_source $clock_pin] eq "ring_clk" || $unit in $::north_units} {
        dict set north [$inst getName] 1
        $group addInst $inst
      }
      continue
    }
    lappend candidates $inst
  }

  # Spread the north through the logic until nothing changes
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $candidates {
      if {[dict exists $north [$inst getName]]} {
        continue
      }
      set inputs 0
      set from_north 0
      set feeds_north 0
      set seen {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        if {[$iterm isOutputSignal]} {
          set sinks 0
          set north_sinks 0
          foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found && $y >= $die_top} {
              set feeds_north 1
            }
          }
          foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
              incr sinks
              if {[dict exists $north [[$sink getInst] getName]]} {
                incr north_sinks
              }
            }
          }
          if {$sinks > 0 && $north_sinks == $sinks} {
            set feeds_north 1
          }
          continue
        }
        incr inputs
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found && $y >= $die_top && [$bterm getName] ne $::scan_enable_port} {
            incr from_north
          }
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [dict exists $north [[$driver getInst] getName]]} {
            incr from_north
          }
        }
      }
      if {$feeds_north || (2 * $from_north > $inputs) || ($from_north >= 2 && 2 * $from_north >= $inputs)} {
        dict set north [$inst getName] 1
        $group addInst $inst
        set changed 1
      }
    }
  }
  puts "domains: [llength [$group getInsts]] cells in the north strip group"
}

# Put cells added after placement into the north strip group where they stand in the strip.
# Judged by connections, a repeater of a long net would be dragged into the strip.
proc assign_north_by_place {} {
  set block [ord::get_db_block]
  set group [north_group]
  set strip_y0 [[lindex [[$group getRegion] getBoundaries] 0] yMin]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 >= $strip_y0} {
      $group addInst $inst
      incr added
    }
  }
  puts "domains: $added cells added to the north strip group where they stand"
}
