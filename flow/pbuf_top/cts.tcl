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
# own. The registers that drive the SRAM's inputs and sit on the same tree, behind its clock gates too, set the
# target: the earliest of them less the lead, since the write data registers sit behind a clock gate and arrive
# before the others. The SRAM itself joins only nets ahead of the gates. Leaf nets near an SRAM arrive with its
# registers, so the buffer may also hang on an earlier net of the tree whose driver lies up to the far reach away. It then stands beside that driver and drives the
# long wire itself, so the tree's own nets gain only one buffer input. The nets whose driver's arrival and
# distance promise the target best are tried, and the one that gives the lead nearest the target is kept.
proc earliest_arrival {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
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
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        dict set drivers $net_name [list [[$driver getInst] getBBox] [get_property [get_pins $driver_name] arrival_max_rise]]
    }
}

# Delay of the SRAM's buffer and of its unbuffered wire, by the square of its length, which rank the nets
# before they are tried
set buffer_delay    20.0
set wire_delay      0.004
set tried_nets      10

set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set leads {}
foreach entry $sram_clock_pins {
    lassign $entry iterm root_net
    set inst     [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_box  [$iterm getBBox]

    set name      [string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]
    set buffer    [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setPlacementStatus PLACED
    set local_net [odb::dbNet_create $block ${name}_net]
    $local_net setSigType CLOCK
    [$buffer findITerm Y] connect $local_net
    $iterm connect $local_net
    set buffer_input [$buffer findITerm A]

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
    set target [expr {[earliest_arrival $register_pins] - $sram_clock_lead}]

    # Nets ranked by the arrival that they promise at the pin
    set ranked {}
    foreach net_name [dict keys $parents] {
        if {![dict exists $drivers $net_name]} {
            continue
        }
        lassign [dict get $drivers $net_name] driver_box driver_arrival
        set span [distance $driver_box $pin_box]
        if {$span > $sram_clock_far_reach} {
            continue
        }
        set promise [expr {$driver_arrival + $buffer_delay + $wire_delay * $span * $span}]
        lappend ranked [list $net_name [expr {abs($promise - $target)}] $span]
    }
    if {![llength $ranked]} {
        error "cts: no net of the tree of [$root_net getName] lies within reach of $pin_name"
    }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$tried_nets - 1}]]

    set best ""
    foreach candidate $ranked {
        lassign $candidate net_name promise_error span
        lassign [dict get $drivers $net_name] driver_box
        if {$span > $sram_clock_reach} {
            $buffer setLocation [$driver_box xCenter] [$driver_box yCenter]
        } else {
            $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
        }
        $buffer_input connect [$block findNet $net_name]
        estimate_parasitics -placement
        set lead [expr {[earliest_arrival $register_pins] - [get_property [get_pins $pin_name] arrival_max_rise]}]
        $buffer_input disconnect
        # A lead beyond the target can be cut with delay buffers, and one short of it cannot be mended
        if {$best eq "" || ($best_lead < $sram_clock_lead && $lead > $best_lead) ||
                ($lead >= $sram_clock_lead && $lead < $best_lead)} {
            set best      $net_name
            set best_lead $lead
            set best_span $span
        }
    }
    lassign [dict get $drivers $best] driver_box
    if {$best_span > $sram_clock_reach} {
        $buffer setLocation [$driver_box xCenter] [$driver_box yCenter]
    } else {
        $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    }
    $buffer_input connect [$block findNet $best]

    # Delay buffers at the pin take an early lead back to the target
    set delays 0
    while {$best_lead - $sram_clock_lead > $clock_balance_step / 2} {
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell [lindex $clock_buffers 0] \
            -location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]] \
            -buffer_name ${name}_delay_$delays -net_name ${name}_delay_net_$delays
        estimate_parasitics -placement
        set best_lead [expr {[earliest_arrival $register_pins] - [get_property [get_pins $pin_name] arrival_max_rise]}]
        incr delays
    }
    lappend leads $best_lead
    puts [format "cts: %-48s on %-26s %5.1f um away, %4d registers, %d delays, lead %6.1f ps" $pin_name $best \
        $best_span [llength $register_pins] $delays $best_lead]
}
# ----------------------------------------------------------------------------
# Scan chains along the trees
# ----------------------------------------------------------------------------

scan_tree_order $scan_chains

global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: SRAM clock pins lead their registers by %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

write_db $build_dir/5_0_trees.odb
