# Tie cells of the SRAMs

# Give each SRAM one tie cell of each kind for its tied inputs (the write mask), in place of the
# one for each pin that repair leaves, at the middle of those pins. The tie cell has no load limit,
# and the net is kept from repair, which would split it again.
proc share_sram_ties {} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend srams $inst
    }
  }
  foreach inst $srams {
    set tied [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        dict lappend tied [[$driver getMaster] getName] $iterm
      }
    }
    dict for {master iterms} $tied {
      set keep_net [[lindex $iterms 0] getNet]
      foreach pin [$keep_net getITerms] {
        if {[$pin isOutputSignal]} {
          set tie [$pin getInst]
        }
      }
      foreach iterm [lrange $iterms 1 end] {
        set net [$iterm getNet]
        if {$net eq $keep_net} {
          continue
        }
        $iterm disconnect
        $iterm connect $keep_net
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
          odb::dbNet_destroy $net
          incr removed
        }
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      $tie setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $tie setPlacementStatus PLACED
      $keep_net setDoNotTouch 1
      incr kept
    }
  }
  puts "ties: $kept SRAM tie cells kept, $removed removed"
}
