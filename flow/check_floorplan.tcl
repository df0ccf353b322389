# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0
set listed   0

# Items of this level that the project's check list keeps as listed misses
set listed_misses {}
set misses_file [open signoff/checks/misses]
foreach line [split [read $misses_file] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s} $line -> miss_level miss_check] && $miss_level eq $level} {
        lappend listed_misses $miss_check
    }
}
close $misses_file

proc check {name passed detail} {
    set miss [expr {!$passed && $name in $::listed_misses}]
    puts [format "%-4s %-22s %s%s" [expr {$passed ? "pass" : "FAIL"}] $name $detail [expr {$miss ? " (listed miss)" : ""}]]
    if {$miss} {
        incr ::listed
    } elseif {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
check aspect [expr {abs($aspect - $outline_aspect) <= 0.005 * $outline_aspect}] \
    [format "die %.3f x %.3f um, %.4f against %.4f" $die_width $die_height $aspect $outline_aspect]

# Taps and endcaps are left out; the placed netlist may exceed the outline's figure by the repair buffers alone
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
check utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.04}] \
    [format "%.1f%% of the core, target %.1f%% (-1, +4 points)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set outside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
check core_keepout [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core [lrange $outside 0 2]"

set near_corner {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            if {min($x, $die_width - $x) < $pin_corner_gap && min($y, $die_height - $y) < $pin_corner_gap} {
                lappend near_corner [$bterm getName]
            }
        }
    }
}
check corner_keepout [expr {[llength $near_corner] == 0}] "[llength $near_corner] pins within $pin_corner_gap um of a corner"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

# Edge of each port from the level's pin plan, the first pattern that matches
proc expected_edge {name} {
    foreach {pattern edge} $::pin_sides {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return none
}

set misplaced {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set edge  none
            if {[$shape yMax] >= [$die yMax]} { set edge north }
            if {[$shape yMin] <= [$die yMin]} { set edge south }
            if {[$shape xMin] <= [$die xMin]} { set edge west }
            if {[$shape xMax] >= [$die xMax]} { set edge east }
            if {$edge ne [expected_edge $name]} {
                lappend misplaced "$name:$edge"
            }
            if {$layer ni $pin_layer} {
                lappend wrong_layer "$name:$layer"
            }
        }
    }
}
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 2]"
check pin_sides   [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 2]"
check pin_layer   [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off $pin_layer [lrange $wrong_layer 0 2]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set master [[$inst getMaster] getName]
    set allowed [expr {[dict exists $macro_orientations $master] ? [dict get $macro_orientations $master] : {}}]
    if {[$inst getOrient] ni $allowed || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend bad_macros "[$inst getName]:[$inst getOrient]:[$inst getPlacementStatus]"
    }
}
check macro_orientation [expr {[llength $bad_macros] == 0}] \
    "$macro_count macros, [llength $bad_macros] in an orientation or state outside the plan [lrange $bad_macros 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit_layer
set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
check routing_layers [expr {$top_signal eq $limit_layer && $top_clock eq $limit_layer}] \
    "signals to $top_signal, clocks to $top_clock, the specification's top layer $limit_layer"

set top_number [string range $supply_limit_layer 1 end]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                incr high_shapes
            }
        }
    }
}
set high_pins 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                incr high_pins
            }
        }
    }
}
check grid_layers [expr {$high_shapes == 0 && $high_pins == 0}] \
    "$high_shapes supply shapes and $high_pins supply pin shapes above $supply_limit_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set domain_of {}
dict for {clock_port chains} $scan_chains {
    foreach flop [clock_domain_flops $clock_port] {
        dict set domain_of [$flop getName] $clock_port
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk a chain backwards from its scan_out through scan inputs, buffers and lockup latches
proc chain_flops {chain} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    set flops {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
            set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
        } else {
            break
        }
    }
    return [lreverse $flops]
}

set on_chain 0
dict for {clock_port chains} $scan_chains {
    set sizes {}
    set foreign 0
    set bad_end 0
    foreach chain $chains {
        set flops [chain_flops $chain]
        lappend sizes [llength $flops]
        incr on_chain [llength $flops]
        foreach flop $flops {
            if {![dict exists $domain_of [$flop getName]] || [dict get $domain_of [$flop getName]] ne $clock_port} {
                incr foreign
            }
        }
        if {[llength $flops] && [string match *sync_stage1* [[lindex $flops end] getName]]} {
            incr bad_end
        }
    }
    set empty [llength [lsearch -all -exact $sizes 0]]
    check "chains_$clock_port" [expr {$empty == 0 && $foreign == 0 && $bad_end == 0}] \
        "[llength $chains] chains of $sizes flops, $foreign from another domain, $bad_end ending on a first synchronizer stage"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQN}]]
check scan_coverage [expr {$on_chain == $scan_flops && $plain_flops == 0}] \
    "$on_chain of $scan_flops scan flops on a chain, $plain_flops plain flops left"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $database, $failures failures, $listed listed misses"
exit [expr {$failures ? 1 : 0}]
