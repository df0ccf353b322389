# ============================================================================
# cts.tcl : top clock trees with early SRAM clock pins
# ============================================================================

set corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/scan.tcl

read_db $build_dir/4_place.odb
read_constraints $design_sdc
source $platform/setRC.tcl

# Clock nets are routed on M5 and above, so their estimate takes M5's resistance in place of the platform's mean
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off their nets
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own and clock them well before their registers. Their
# clock pins leave the nets for the build and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# A level whose SRAM clock pins have clock gates of their own builds the gates' branches itself
if {[info exists gated_sram_detach]} {
    source $gated_sram_detach
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partitions' clock pins carry their own insertion delay in their timing views, which the tree balances
clock_tree_synthesis \
    -root_buf      [lindex $clock_buffers 0] \
    -buf_list      $clock_buffers \
    -max_skew      $clock_max_skew \
    -max_sink_slew $clock_sink_slew

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of a built tree, each with the net that feeds its buffer
proc tree_parents {root_net {through_gates 0}} {
    set parents [dict create [$root_net getName] ""]
    set nets    [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ($master ni $::clock_buffers && !($through_gates && [string match ICG* $master]))} {
                continue
            }
            foreach child [output_nets $inst] {
                dict set parents [$child getName] [$net getName]
                lappend nets $child
            }
        }
    }
    return $parents
}

# An SRAM clock pin loads its net with 25 fF, about ten buffer inputs, so each one gets a clock buffer of its
# own beside the pin. The registers that drive the SRAM's inputs and sit on the same tree, behind its clock gates
# too, set the target: the earliest of them less the lead, since the write data registers sit behind a clock gate
# and arrive before the others. The SRAM itself joins only nets ahead of the gates. Leaf nets near an SRAM arrive
# with its registers, so the lead needs an earlier net of the tree, which may lie far from the pin. The wire from
# that net's driver to the pin's buffer gets repeaters, so that no clock wire spans more than the reach and the
# pin sees the slew of a short net. The nets whose driver's arrival and distance promise the target best are
# tried, the one that gives the lead nearest above the target is kept, and small delay cells ahead of the pin's
# buffer trim the lead to the target.
proc earliest_arrival {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Late arrival of the rising clock edge at a pin in one scene, in ps
proc scene_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising clock arrival at [get_full_name $pin] in scene $scene"
    }
    return $late
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc distance {from_box to_box} {
    return [expr {(abs([$from_box xCenter] - [$to_box xCenter]) + abs([$from_box yCenter] - [$to_box yCenter])) \
        / 1000.0}]
}

# A tree whose registers arrive too soon after its first buffer for the SRAMs' lead, such as the small mc_clk
# tree, gets delay stages below that buffer. Its SRAM branches tap the first buffer's net ahead of the stages.
foreach {clock_name stages} $sram_clock_root_stages {
    set first ""
    foreach entry $sram_clock_pins {
        set root_net [lindex $entry 1]
        set driver   [net_driver $root_net]
        if {$driver eq ""} {
            continue
        }
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$clock_name ni [lmap clock [get_property $driver_pin clocks] {get_name $clock}]} {
            continue
        }
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
                set first [$iterm getInst]
            }
        }
        break
    }
    if {$first eq ""} {
        error "cts: no first tree buffer of $clock_name feeds an SRAM's clock"
    }
    set box      [$first getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net [[lindex [output_nets $first] 0] getName] -buffer_cell [lindex $clock_buffers 0] -location $location \
            -buffer_name ${clock_name}_sram_lead_$stage -net_name ${clock_name}_sram_lead_net_$stage
    }
    puts "cts: $stages delay stages below [$first getName], the first buffer of $clock_name"
}
estimate_parasitics -placement

# The trees as built, before the SRAMs' own buffers join them, with each net's driver and its arrival
set trees    {}
set drivers  {}
set reaches  {}
foreach entry $sram_clock_pins {
    set root_net [lindex $entry 1]
    if {[dict exists $trees [$root_net getName]]} {
        continue
    }
    dict set trees   [$root_net getName] [tree_parents $root_net]
    dict set reaches [$root_net getName] [tree_parents $root_net 1]
    foreach net_name [dict keys [dict get $trees [$root_net getName]]] {
        set driver [net_driver [$block findNet $net_name]]
        if {$driver eq ""} {
            continue
        }
        # A net that a gate drives, such as a clock mux's output at the root, takes no SRAM branch: the gate is
        # sized for the tree's first buffer alone
        if {[[[$driver getInst] getMaster] getName] ni $clock_buffers} {
            continue
        }
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        dict set drivers $net_name [list [[$driver getInst] getBBox] [get_property [get_pins $driver_name] arrival_max_rise]]
    }
}

# Delay of one clock buffer and a reach of wire at the slow corner, which ranks the nets before they are tried
set buffer_delay 28.0
set tried_nets   8

set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set trim_master   [[ord::get_db] findMaster $sram_clock_trim_cell]

# A clock buffer at x y (um) driving a new clock net
proc sram_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Repeaters from the tree net's driver to the pin's buffer input, each wire within the reach. The first stands
# beside the driver, so that the tree net carries one more input and no long wire: a branch's first wire, up to
# 60 um long on the tapped net, slowed the registers below that net and took the skew from 49 to 70 ps.
# Returns the cells.
proc sram_clock_repeaters {name tree_net driver_box buffer} {
    set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
    set from_x  [expr {[$driver_box xCenter] / double($dbu)}]
    set from_y  [expr {[$driver_box yCenter] / double($dbu)}]
    set box     [$buffer getBBox]
    set to_x    [expr {[$box xCenter] / double($dbu)}]
    set to_y    [expr {[$box yCenter] / double($dbu)}]
    set span    [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count   [expr {max(1, int(ceil($span / $::sram_clock_reach)))}]
    set cells   {}
    set input   [$buffer findITerm A]
    # From the pin backwards: each repeater drives the one after it, the last one at the driver
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
        set share  [expr {double($k) / $count}]
        set x      [expr {$from_x + ($to_x - $from_x) * $share}]
        set y      [expr {$from_y + ($to_y - $from_y) * $share}]
        set cell   [sram_clock_cell $::buffer_master ${name}_repeater_$k $x $y]
        $input connect [[$cell findITerm Y] getNet]
        set input  [$cell findITerm A]
        lappend cells $cell
    }
    $input connect [$::block findNet $tree_net]
    return $cells
}

proc sram_clock_remove {cells} {
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        [$cell findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# The lead at the fast corner, where the SRAM's hold binds, over the registers that arrive first there
proc sram_clock_lead {register_pins pin_name} {
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap pin $register_pins {scene_arrival $pin fast}]]
    return [expr {$earliest - [scene_arrival [get_pins $pin_name] fast]}]
}

set leads {}
foreach entry $sram_clock_pins {
    lassign $entry iterm root_net
    set inst     [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_box  [$iterm getBBox]
    set pin_x    [expr {[$pin_box xCenter] / 1000.0}]
    set pin_y    [expr {[$pin_box yCenter] / 1000.0}]

    set name      [string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]
    set buffer    [sram_clock_cell $buffer_master ${name}_buffer $pin_x $pin_y]
    $iterm connect [[$buffer findITerm Y] getNet]

    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ni {clk rclk wclk}} {
            lappend inputs [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
    }
    set parents [dict get $trees [$root_net getName]]
    set reached [dict get $reaches [$root_net getName]]
    set register_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[string match */CLK $start_name] && [dict exists $reached [[[$block findITerm $start_name] getNet] getName]]} {
            lappend register_pins $start
        }
    }
    if {![llength $register_pins]} {
        error "cts: no register on the tree of [$root_net getName] drives [$inst getName]"
    }
    set register_count [llength $register_pins]
    # The registers that arrive first at the fast corner stand for all of them in the trials. The nets are
    # ranked at the slow corner, with the lead scaled by the ratio of the two corners' arrivals.
    set fast_ranked   [lsort -real -index 1 [lmap pin $register_pins {list $pin [scene_arrival $pin fast]}]]
    set register_pins [lmap entry [lrange $fast_ranked 0 4] {lindex $entry 0}]
    set earliest_slow [earliest_arrival $register_pins]
    set corner_ratio  [expr {$earliest_slow / [lindex $fast_ranked 0 1]}]
    set target [expr {$earliest_slow - $sram_clock_lead * $corner_ratio}]

    # Nets ranked by the arrival that they promise at the pin: the driver, one buffer a reach and the pin's buffer
    set ranked {}
    foreach net_name [dict keys $parents] {
        if {![dict exists $drivers $net_name]} {
            continue
        }
        lassign [dict get $drivers $net_name] driver_box driver_arrival
        set span    [distance $driver_box $pin_box]
        set stages  [expr {int(ceil($span / $sram_clock_reach))}]
        set promise [expr {$driver_arrival + $stages * $buffer_delay}]
        lappend ranked [list $net_name [expr {abs($promise - $target)}] $span]
    }
    if {![llength $ranked]} {
        error "cts: no net of the tree of [$root_net getName] can clock $pin_name"
    }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$tried_nets - 1}]]

    # A lead beyond the target can be trimmed with delay cells, and one short of it cannot be mended
    set best ""
    foreach candidate $ranked {
        lassign $candidate net_name promise_error span
        set cells [sram_clock_repeaters $name $net_name [lindex [dict get $drivers $net_name] 0] $buffer]
        set lead  [sram_clock_lead $register_pins $pin_name]
        sram_clock_remove $cells
        [$buffer findITerm A] disconnect
        if {$best eq "" || ($best_lead < $sram_clock_lead && $lead > $best_lead) ||
                ($lead >= $sram_clock_lead && $lead < $best_lead)} {
            set best      $net_name
            set best_lead $lead
            set best_span $span
        }
    }
    # Short of the target, the nets above the best one in the tree are tried in turn
    set net_name $best
    while {$best_lead < $sram_clock_lead && [dict get $parents $net_name] ne ""} {
        set net_name [dict get $parents $net_name]
        if {![dict exists $drivers $net_name]} {
            continue
        }
        lassign [dict get $drivers $net_name] driver_box
        set cells [sram_clock_repeaters $name $net_name $driver_box $buffer]
        set lead  [sram_clock_lead $register_pins $pin_name]
        sram_clock_remove $cells
        [$buffer findITerm A] disconnect
        if {$lead > $best_lead} {
            set best      $net_name
            set best_lead $lead
            set best_span [distance $driver_box $pin_box]
        }
    }
    set repeaters [sram_clock_repeaters $name $best [lindex [dict get $drivers $best] 0] $buffer]
    set best_lead [sram_clock_lead $register_pins $pin_name]

    # Delay cells ahead of the pin's buffer take an early lead back towards the target; one that leaves the lead
    # further from it goes again
    set delays 0
    while {$best_lead - $sram_clock_lead > $sram_clock_tolerance} {
        set input [$buffer findITerm A]
        set feed  [$input getNet]
        set cell  [sram_clock_cell $trim_master ${name}_delay_$delays $pin_x $pin_y]
        $input connect [[$cell findITerm Y] getNet]
        [$cell findITerm A] connect $feed
        set lead [sram_clock_lead $register_pins $pin_name]
        if {$lead < $sram_clock_lead - $sram_clock_tolerance} {
            $input connect $feed
            sram_clock_remove [list $cell]
            set best_lead [sram_clock_lead $register_pins $pin_name]
            break
        }
        set best_lead $lead
        incr delays
    }
    # A smaller buffer at the pin trims the rest in steps of a few picoseconds, with or without one more delay
    # cell, whichever comes nearer the target
    proc sram_clock_sizes {buffer register_pins pin_name best_lead} {
        set best_size [[$buffer getMaster] getName]
        foreach size $::sram_clock_pin_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set lead [sram_clock_lead $register_pins $pin_name]
            if {abs($lead - $::sram_clock_lead) < abs($best_lead - $::sram_clock_lead)} {
                set best_size $size
                set best_lead $lead
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_size]
        return [list $best_size $best_lead]
    }
    set full_size [[$buffer getMaster] getName]
    lassign [sram_clock_sizes $buffer $register_pins $pin_name $best_lead] best_size best_lead
    if {abs($best_lead - $sram_clock_lead) > $sram_clock_tolerance} {
        $buffer swapMaster [[ord::get_db] findMaster $full_size]
        set input [$buffer findITerm A]
        set feed  [$input getNet]
        set cell  [sram_clock_cell $trim_master ${name}_delay_$delays $pin_x $pin_y]
        $input connect [[$cell findITerm Y] getNet]
        [$cell findITerm A] connect $feed
        set lead [sram_clock_lead $register_pins $pin_name]
        lassign [sram_clock_sizes $buffer $register_pins $pin_name $lead] size lead
        if {abs($lead - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)} {
            set best_size $size
            incr delays
        } else {
            $input connect $feed
            sram_clock_remove [list $cell]
            $buffer swapMaster [[ord::get_db] findMaster $best_size]
        }
    }
    set best_lead [sram_clock_lead $register_pins $pin_name]

    lappend leads $best_lead
    puts [format "cts: %-48s on %-26s %5.1f um away, %d repeaters, %4d registers, %d delays, %s, lead %6.1f ps" \
        $pin_name $best $best_span [llength $repeaters] $register_count $delays $best_size $best_lead]
}

# Branches of the gated SRAM clock pins, where a level has them
if {[info exists gated_sram_branches]} {
    source $gated_sram_branches
}

# ----------------------------------------------------------------------------
# Scan chains along the trees
# ----------------------------------------------------------------------------

scan_tree_order $scan_chains

global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: SRAM clock pins lead their registers by %.1f to %.1f ps at the fast corner" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

write_db $build_dir/5_0_trees.odb
