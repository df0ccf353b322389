# ============================================================================
# clock_wires.tcl : repeaters on long routed clock wires
# ============================================================================

# A tree net can route far around a partition, which the tree stage's estimate does not see: the loads at its
# end then read more slew than the clock-path limit allows. Each such load gets a repeater at the middle of the
# routed path from its driver, so that each half carries half the wire. Sourced by the routed-repair stage with
# the design extracted; clock_wire_target (ps) and clock_wire_length (um) come from the level's settings.

# Greatest slew of either edge at a pin at the slow corner, in ps
proc clock_wire_slew {pin_name} {
    with_output_to_variable text { report_slews -scenes slow -digits 2 [get_pins $pin_name] }
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
        error "clock_wires: unparsed slew of $pin_name: [string trim $text]"
    }
    return [expr {max($rise, $fall)}]
}

# The routed wire as a graph: points joined by segments, vias merged, lengths in database units
proc clock_wire_graph {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set edges  [dict create]
    set points [dict create]
    set last   ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last ""
            continue
        }
        if {$op == $odb::dbWireDecoder_JUNCTION} {
            set last [dict get $points [$decoder getJunctionValue]]
            continue
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points [$decoder getJunctionId] $point
            if {$last ne "" && $last ne $point} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict lappend edges $last [list $point $length]
                dict lappend edges $point [list $last $length]
            }
            set last $point
        }
    }
    return $edges
}

# Node of the graph nearest to x y
proc clock_wire_nearest {edges x y} {
    set best     ""
    set distance ""
    foreach point [dict keys $edges] {
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance eq "" || $d < $distance} {
            set best     $point
            set distance $d
        }
    }
    return $best
}

# Points of the shortest routed path from one node to another, or an empty list if they do not connect
proc clock_wire_path {edges from to} {
    set distance [dict create $from 0]
    set previous [dict create]
    set open     [list $from]
    set done     [dict create]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] - [dict get $distance $b]}
        }} $distance] $open]
        set open  [lassign $open node]
        if {[dict exists $done $node]} {
            continue
        }
        dict set done $node 1
        if {$node eq $to} {
            break
        }
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set through [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set previous $next $node
                lappend open $next
            }
        }
    }
    if {![dict exists $done $to]} {
        return {}
    }
    set path [list $to]
    while {[lindex $path 0] ne $from} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# Point at half the length of a path
proc clock_wire_middle {path} {
    set total 0
    for {set k 1} {$k < [llength $path]} {incr k} {
        lassign [lindex $path [expr {$k - 1}]] x0 y0
        lassign [lindex $path $k] x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set left [expr {$total / 2.0}]
    for {set k 1} {$k < [llength $path]} {incr k} {
        lassign [lindex $path [expr {$k - 1}]] x0 y0
        lassign [lindex $path $k] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length >= $left && $length > 0} {
            set share [expr {$left / $length}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $total]
        }
        set left [expr {$left - $length}]
    }
    return [concat [lindex $path end] $total]
}

# ----------------------------------------------------------------------------
# Slow loads on long clock wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set repairs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
        continue
    }
    if {[[$net getWire] getLength] < $clock_wire_length * $dbu} {
        continue
    }
    set driver ""
    set slow   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[clock_wire_slew $pin_name] > $clock_wire_target} {
            lappend slow $iterm
        }
    }
    if {$driver eq "" || ![llength $slow]} {
        continue
    }
    lappend repairs [list $net $driver $slow]
}

# One repeater per slow load group, at the middle of the routed path to the group's farthest load. The loads
# near that one share it. The edits open an incremental session first, and the changed nets are placed,
# routed and extracted at the end.
set repeaters 0
if {[llength $repairs]} {
    follow_edits
}
foreach repair $repairs {
    lassign $repair net driver slow
    set edges [clock_wire_graph [$net getWire]]
    set box   [$driver getBBox]
    set from  [clock_wire_nearest $edges [$box xCenter] [$box yCenter]]
    set far   ""
    set far_length -1
    foreach iterm $slow {
        set box  [$iterm getBBox]
        set to   [clock_wire_nearest $edges [$box xCenter] [$box yCenter]]
        set path [clock_wire_path $edges $from $to]
        if {![llength $path]} {
            error "clock_wires: no routed path on [$net getName] to [[$iterm getInst] getName]"
        }
        lassign [clock_wire_middle $path] x y length
        if {$length > $far_length} {
            set far        [list $x $y $box]
            set far_length $length
        }
    }
    lassign $far x y far_box
    set loads {}
    foreach iterm $slow {
        set box [$iterm getBBox]
        if {abs([$box xCenter] - [$far_box xCenter]) + abs([$box yCenter] - [$far_box yCenter]) <= $clock_wire_length * $dbu / 4} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -load_pins [get_pins $loads] -buffer_cell [lindex $clock_buffers 0] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_wire_repeater_$repeaters -net_name clock_wire_net_$repeaters
    puts [format "clock_wires: repeater %d on %s at %.1f %.1f um, half of %.1f um, for %d loads" $repeaters \
        [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$far_length / double($dbu)}] [llength $loads]]
    incr repeaters
}
if {$repeaters} {
    set result [follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]]
    global_route -end_incremental
    puts "clock_wires: routed the edits: $result"
}
puts "clock_wires: $repeaters repeaters on [llength $repairs] long clock wires over $clock_wire_target ps"
