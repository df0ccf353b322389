# ============================================================================
# ties.tcl : shared tie cells of the pool write masks
# ============================================================================

# Repair gives every tied pin of a macro a tie cell of its own, so the 2,048 write-mask pins of the pool took
# 2,048 tie cells. Each run of adjacent mask pins shares one tie cell instead, which stands at the middle of the
# run, and its net is kept whole, since repair would part it again.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set tied_pins  0
set tie_nets   {}
set removed    0
set pool_masks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}]

foreach macro $pool_masks {
  set masks {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^wmask_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      lappend masks [list $bit $iterm]
    }
  }
  set masks [lsort -integer -index 0 $masks]

  for {set first 0} {$first < [llength $masks]} {incr first $tie_share_fanout} {
    set run      [lrange $masks $first [expr {$first + $tie_share_fanout - 1}]]
    set tie_net  [[lindex $run 0 1] getNet]
    set tie_cell ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        set tie_cell [$iterm getInst]
      }
    }
    if {$tie_cell eq ""} {
      error "ties: [$macro getName] mask bit [lindex $run 0 0] is driven by no tie cell"
    }

    # Every pin of the run joins the first pin's net, and a tie cell left without loads goes
    set x 0
    set y 0
    foreach entry $run {
      set iterm [lindex $entry 1]
      set net   [$iterm getNet]
      set box   [$iterm getBBox]
      set x     [expr {$x + [$box xCenter]}]
      set y     [expr {$y + [$box yCenter]}]
      incr tied_pins
      if {$net eq $tie_net} {
        continue
      }
      $iterm disconnect
      $iterm connect $tie_net
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {![llength $loads]} {
        foreach other [$net getITerms] {
          odb::dbInst_destroy [$other getInst]
        }
        odb::dbNet_destroy $net
        incr removed
      }
    }

    # The tie cell stands in the channel beside the middle of its run
    set box    [$macro getBBox]
    set middle [expr {$y / [llength $run]}]
    set pin_x  [expr {$x / [llength $run]}]
    set into   [expr {round(2.0 * $dbu)}]
    set width  [[$tie_cell getMaster] getWidth]
    if {$pin_x <= [$box xCenter]} {
      set cell_x [expr {[$box xMin] - $into - $width}]
    } else {
      set cell_x [expr {[$box xMax] + $into}]
    }
    $tie_cell setLocation $cell_x $middle
    $tie_cell setPlacementStatus PLACED
    lappend tie_nets [$tie_net getName]
  }
}

set_dont_touch [get_nets $tie_nets]
puts "ties: $tied_pins write-mask pins of [llength $pool_masks] register files on [llength $tie_nets] tie cells,\
  $removed tie cells removed"
