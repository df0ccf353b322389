# ============================================================================
# pool_clock_tree.tcl : macro clock branches of the pool's gated columns
# ============================================================================

# Each pool column's eight gates are fed by one clock buffer amid them, which drives one buffer beside each bank's
# four gates and is itself fed from an upper net of the register tree through one repeater a reach. A column
# thus puts one repeater on one tree net, where release 1.4 gave each of its eight pins a branch of its own and
# one 190 um net carried twelve of them. The lead of about 40 ps at the fast corner is taken at the register
# file's pin, through its gate. The net is chosen for the column's pin that needs the earliest clock, and delay
# cells ahead of the column's buffer, then ahead of single gates, trim the leads back towards the target.

# ----------------------------------------------------------------------------
# Columns and their registers
# ----------------------------------------------------------------------------

set pool_columns {}
foreach entry $pool_gate_clocks {
    lassign $entry clock_iterm root_net
    set gate [$clock_iterm getInst]
    if {![regexp {u_pool_col(\d+)_} [$gate getName] -> column]} {
        error "cts: pool clock gate [$gate getName] names no column"
    }
    set file_pin ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            set file_pin $load
        }
    }
    if {$file_pin eq ""} {
        error "cts: pool clock gate [$gate getName] drives no register file pin"
    }
    dict lappend pool_columns $column [list $gate $file_pin $root_net]
}

# Branch cells of the other SRAMs' pins, whose nets no column taps
set branch_cell {_(repeater_\d+|buffer|delay_\d+)$}

# Nets of each root's tree as it stands, with each net's driver box and arrival at the slow corner. The root
# net itself, which the clock mux drives, counts too: the far column stands 320 um from the tree's first buffer,
# and the tap ahead of that buffer saves the column the buffer's delay. The mux then drives that buffer and the
# column's first repeater beside it.
set pool_trees    {}
set pool_reaches  {}
set pool_drivers  {}
foreach entry $pool_gate_clocks {
    set root_net [lindex $entry 1]
    if {[dict exists $pool_trees [$root_net getName]]} {
        continue
    }
    dict set pool_trees   [$root_net getName] [tree_parents $root_net]
    dict set pool_reaches [$root_net getName] [tree_parents $root_net 1]
    foreach net_name [dict keys [dict get $pool_trees [$root_net getName]]] {
        set driver [net_driver [$block findNet $net_name]]
        if {$driver eq "" || ([[[$driver getInst] getMaster] getName] ni $clock_buffers && $net_name ne [$root_net getName]) ||
                [regexp $branch_cell [[$driver getInst] getName]]} {
            continue
        }
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        dict set pool_drivers $net_name [list [[$driver getInst] getBBox] [get_property [get_pins $driver_name] arrival_max_rise]]
    }
}

# The registers that drive a register file's inputs and arrive first at the fast corner
proc file_registers {file_iterm reached} {
    set inst   [$file_iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ni {clk rclk wclk}} {
            lappend inputs [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
    }
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[string match */CLK $start_name] && [dict exists $reached [[[$::block findITerm $start_name] getNet] getName]]} {
            lappend registers [list $start [scene_arrival $start fast]]
        }
    }
    if {![llength $registers]} {
        error "cts: no register of the tree drives [$inst getName]"
    }
    return [lmap entry [lrange [lsort -real -index 1 $registers] 0 4] {lindex $entry 0}]
}

# Leads at the fast corner of a column's file pins over their registers, in the order of the pins
proc column_leads {pins} {
    estimate_parasitics -placement
    set leads {}
    foreach entry $pins {
        lassign $entry pin_name registers
        set earliest [tcl::mathfunc::min {*}[lmap pin $registers {scene_arrival $pin fast}]]
        lappend leads [expr {$earliest - [scene_arrival [get_pins $pin_name] fast]}]
    }
    return $leads
}

# Branches of other SRAMs and columns that a tree net already feeds
proc branch_taps {net_name} {
    set taps 0
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal] && [regexp {_repeater_\d+$} [[$iterm getInst] getName]]} {
            incr taps
        }
    }
    return $taps
}

# ----------------------------------------------------------------------------
# Column branches
# ----------------------------------------------------------------------------

set pool_leads {}
dict for {column gates} [lsort -stride 2 -integer -index 0 $pool_columns] {
    set root_name [[lindex $gates 0 2] getName]
    set parents   [dict get $pool_trees $root_name]
    set reached   [dict get $pool_reaches $root_name]

    # The column's buffer stands amid its gates' clock pins, in the channels
    set x_sum 0.0
    set y_sum 0.0
    foreach entry $gates {
        set box [[[lindex $entry 0] findITerm CLK] getBBox]
        set x_sum [expr {$x_sum + [$box xCenter] / 1000.0}]
        set y_sum [expr {$y_sum + [$box yCenter] / 1000.0}]
    }
    set name   pool_col${column}_clock
    set buffer [sram_clock_cell $buffer_master ${name}_buffer [expr {$x_sum / [llength $gates]}] \
        [expr {$y_sum / [llength $gates]}]]
    set column_net [[$buffer findITerm Y] getNet]

    # Each bank's pair of files has its four gates in one place at the top of its channel, and a buffer of its
    # own beside them. One buffer for all eight gates, 46 fF of clock pins and 70 um of wire, gave their clock
    # pins 75 ps at SS and 60 ps at TT after routing.
    set pairs {}
    foreach entry $gates {
        if {![regexp {_bank(\d+)_} [[lindex $entry 0] getName] -> bank]} {
            error "cts: pool clock gate [[lindex $entry 0] getName] names no bank"
        }
        dict lappend pairs $bank $entry
    }
    dict for {bank entries} $pairs {
        set x_sum 0.0
        set y_sum 0.0
        foreach entry $entries {
            set gate_box [[[lindex $entry 0] findITerm CLK] getBBox]
            set x_sum [expr {$x_sum + [$gate_box xCenter] / 1000.0}]
            set y_sum [expr {$y_sum + [$gate_box yCenter] / 1000.0}]
        }
        set pair_buffer [sram_clock_cell $buffer_master ${name}_bank${bank}_buffer [expr {$x_sum / [llength $entries]}] \
            [expr {$y_sum / [llength $entries]}]]
        [$pair_buffer findITerm A] connect $column_net
        foreach entry $entries {
            [[lindex $entry 0] findITerm CLK] connect [[$pair_buffer findITerm Y] getNet]
        }
    }

    set pins {}
    foreach entry $gates {
        set file_iterm [lindex $entry 1]
        lappend pins [list "[[$file_iterm getInst] getName]/[[$file_iterm getMTerm] getName]" \
            [file_registers $file_iterm $reached]]
    }

    # Nets ranked by the arrival that they promise at the gates: the driver, one buffer a reach, the column's
    # and the bank's buffers and the gate. The pin that needs the earliest clock sets the target.
    set target {}
    foreach entry $pins {
        set registers [lindex $entry 1]
        set earliest_slow [earliest_arrival $registers]
        set earliest_fast [tcl::mathfunc::min {*}[lmap pin $registers {scene_arrival $pin fast}]]
        lappend target [expr {$earliest_slow - $sram_clock_lead * $earliest_slow / $earliest_fast}]
    }
    set target  [tcl::mathfunc::min {*}$target]
    set box     [$buffer getBBox]
    set ranked  {}
    foreach net_name [dict keys $parents] {
        if {![dict exists $pool_drivers $net_name] || [branch_taps $net_name] >= $pool_branch_taps} {
            continue
        }
        lassign [dict get $pool_drivers $net_name] driver_box driver_arrival
        set span    [distance $driver_box $box]
        set stages  [expr {int(ceil($span / $sram_clock_reach)) + 3}]
        set promise [expr {$driver_arrival + $stages * $buffer_delay}]
        lappend ranked [list $net_name [expr {abs($promise - $target)}] $span]
    }
    if {![llength $ranked]} {
        error "cts: no net of the tree of $root_name can clock pool column $column"
    }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$pool_tried_nets - 1}]]

    # The least lead of the column's pins decides: one beyond the target can be trimmed, one short of it cannot.
    # A lead within the tolerance below the target is taken before a far greater one, which costs delay cells.
    # Of the nets whose lead lies within the tolerance below or twice the tolerance above the target, the
    # nearest is taken, so that no branch runs further than it must.
    set enough [expr {$sram_clock_lead - $sram_clock_tolerance}]
    set ample  [expr {$sram_clock_lead + 2 * $sram_clock_tolerance}]
    set best ""
    foreach candidate $ranked {
        lassign $candidate net_name promise_error span
        set cells [sram_clock_repeaters $name $net_name [lindex [dict get $pool_drivers $net_name] 0] $buffer]
        set lead  [tcl::mathfunc::min {*}[column_leads $pins]]
        sram_clock_remove $cells
        [$buffer findITerm A] disconnect
        set in_band      [expr {$lead >= $enough && $lead <= $ample}]
        set best_in_band [expr {$best ne "" && $best_lead >= $enough && $best_lead <= $ample}]
        if {$best eq "" || ($in_band && (!$best_in_band || $span < $best_span)) || (!$in_band && !$best_in_band &&
                (($best_lead < $enough && $lead > $best_lead) || ($lead >= $enough && $lead < $best_lead)))} {
            set best      $net_name
            set best_lead $lead
            set best_span $span
        }
    }
    set net_name $best
    while {$best_lead < $enough && [dict get $parents $net_name] ne ""} {
        set net_name [dict get $parents $net_name]
        if {![dict exists $pool_drivers $net_name] || [branch_taps $net_name] >= $pool_branch_taps} {
            continue
        }
        lassign [dict get $pool_drivers $net_name] driver_box
        set cells [sram_clock_repeaters $name $net_name $driver_box $buffer]
        set lead  [tcl::mathfunc::min {*}[column_leads $pins]]
        sram_clock_remove $cells
        [$buffer findITerm A] disconnect
        if {$lead > $best_lead} {
            set best      $net_name
            set best_lead $lead
            set best_span [distance $driver_box $box]
        }
    }
    set repeaters [sram_clock_repeaters $name $best [lindex [dict get $pool_drivers $best] 0] $buffer]
    set pin_leads [column_leads $pins]

    # Delay cells ahead of the column's buffer take the column's least lead back towards the target, and delay
    # cells ahead of a gate then trim its own pin. A delay cell that leaves a lead further from the target goes
    # again.
    set box_x [expr {[$box xCenter] / 1000.0}]
    set box_y [expr {[$box yCenter] / 1000.0}]
    set column_delays 0
    while {[tcl::mathfunc::min {*}$pin_leads] - $sram_clock_lead > $sram_clock_tolerance} {
        set input [$buffer findITerm A]
        set feed  [$input getNet]
        set cell  [sram_clock_cell $trim_master ${name}_delay_$column_delays $box_x $box_y]
        $input connect [[$cell findITerm Y] getNet]
        [$cell findITerm A] connect $feed
        set trial [column_leads $pins]
        if {abs([tcl::mathfunc::min {*}$trial] - $sram_clock_lead) >= abs([tcl::mathfunc::min {*}$pin_leads] - $sram_clock_lead)} {
            $input connect $feed
            sram_clock_remove [list $cell]
            break
        }
        set pin_leads $trial
        incr column_delays
    }

    # A delay cell loads the column's net less than a gate does, so the other pins move earlier, and the gates
    # are gone through again until none changes.
    set trims 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set added    0
        set position 0
        foreach entry $gates {
            set gate     [lindex $entry 0]
            set gate_box [$gate getBBox]
            while {[lindex $pin_leads $position] - $sram_clock_lead > $sram_clock_tolerance} {
                set input [$gate findITerm CLK]
                set feed  [$input getNet]
                set cell  [sram_clock_cell $trim_master ${name}_[string map {. _} [$gate getName]]_delay_$trims \
                    [expr {[$gate_box xCenter] / 1000.0}] [expr {[$gate_box yCenter] / 1000.0}]]
                $input connect [[$cell findITerm Y] getNet]
                [$cell findITerm A] connect $feed
                set trial [column_leads $pins]
                if {abs([lindex $trial $position] - $sram_clock_lead) >= abs([lindex $pin_leads $position] - $sram_clock_lead)} {
                    $input connect $feed
                    sram_clock_remove [list $cell]
                    break
                }
                set pin_leads $trial
                incr trims
                incr added
            }
            incr position
        }
        if {$added == 0} {
            break
        }
        set pin_leads [column_leads $pins]
    }
    set pin_leads [column_leads $pins]
    lappend pool_leads {*}$pin_leads
    puts [format "cts: pool column %d on %-26s %5.1f um away, %d repeaters, %d + %d delays, leads %5.1f to %5.1f ps" \
        $column $best $best_span [llength $repeaters] $column_delays $trims [tcl::mathfunc::min {*}$pin_leads] [tcl::mathfunc::max {*}$pin_leads]]
    foreach pin $pins lead $pin_leads {
        puts [format "cts:   %-48s lead %6.1f ps" [lindex $pin 0] $lead]
    }
}

# Branch taps on the tree nets, the SRAMs' and the columns' together
set most_taps 0
foreach tree [dict values $pool_trees] {
    foreach net_name [dict keys $tree] {
        set most_taps [expr {max($most_taps, [branch_taps $net_name])}]
    }
}
puts [format "cts: pool register file pins lead their registers by %.1f to %.1f ps at the fast corner, at most %d branches a tree net" \
    [tcl::mathfunc::min {*}$pool_leads] [tcl::mathfunc::max {*}$pool_leads] $most_taps]
