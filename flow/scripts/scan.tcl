# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every plain rising-edge flop becomes the scan flop of the same drive and threshold, its enable on the scan
# enable port. The two masters have unlike pin lists, so each flop is made anew under its own name.
proc scan_swap {enable_port} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set enable  [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt_tag]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt_tag] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Register clock pins reached from a clock port through buffers, inverters, clock muxes and clock gates
proc clock_domain_flops {clock_port} {
    set block [ord::get_db_block]
    set flops {}
    set nets  [list [[$block findBTerm $clock_port] getNet]]
    set seen  {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets {*}[output_nets $inst]
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {![$inst isBlock]} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of flops from north to south, each row walked opposite to the one before
proc serpentine {flops row_pitch} {
    set rows {}
    foreach flop $flops {
        lassign [location $flop] x y
        dict lappend rows [expr {-int($y / $row_pitch)}] [list $x $flop]
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set entries [lsort -real -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, whose scan output would cross the domain untimed
proc move_first_stage_from_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: chain holds only first synchronizer stages"
    }
    set flop [lindex $order $index]
    return [linsert [lreplace $order $index $index] end $flop]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The launching register of a net, through buffers and inverters, or none for a port
proc launching_flop {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Chains of a clock domain start behind the RTL's own scan path (the reset synchronizers, or a plain wire from
# scan_in) and end at scan_out. A lockup latch on the earlier register's clock joins a chain whose RTL part ends
# in another domain, so that the hand-over holds for half a period.
proc scan_stitch {scan_chains row_pitch} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set domain_of {}
    set domain_flops {}
    dict for {clock_port chains} $scan_chains {
        foreach flop [clock_domain_flops $clock_port] {
            dict set domain_of [$flop getName] $clock_port
            if {[string match SDF* [[$flop getMaster] getName]]} {
                dict lappend domain_flops $clock_port $flop
            }
        }
    }

    dict for {clock_port chains} $scan_chains {
        set flops [dict get $domain_flops $clock_port]
        set flops [lmap entry [lsort -real -index 0 [lmap flop $flops {list [lindex [location $flop] 0] $flop}]] {lindex $entry 1}]
        set size  [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

        # Each chain takes a stripe of the domain's flops from west to east
        foreach chain $chains {
            set stripe [lrange $flops 0 [expr {$size - 1}]]
            set flops  [lrange $flops $size end]
            set order  [move_first_stage_from_end [serpentine $stripe $row_pitch]]

            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set tail_net [$out_port getNet]
            $out_port disconnect

            # The RTL's tail net keeps the port's name, which netlists and parasitics would read as the port's net
            if {[$tail_net getName] eq [$out_port getName]} {
                $tail_net rename "scan_rtl_tail_$chain"
            }

            set tail_flop [launching_flop $tail_net]
            if {$tail_flop ne "" && [dict get $domain_of [$tail_flop getName]] ne $clock_port} {
                set latch     [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
                set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm D] connect $tail_net
                [$latch findITerm CLK] connect [[$tail_flop findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                set tail_net $latch_net
                puts "scan: chain $chain gets a lockup latch after [$tail_flop getName]"
            }

            foreach flop $order {
                [$flop findITerm SI] connect $tail_net
                set output [$flop findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_[$flop getId]_qn"]
                }
                set tail_net [$output getNet]
            }
            $out_port connect $tail_net
            puts "scan: chain $chain on $clock_port holds [llength $order] flops"
        }
    }
    scan_check_complete
}

# Every scan flop must be on a chain of its domain
proc scan_check_complete {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend open [$inst getName]
        }
    }
    if {[llength $open]} {
        error "scan: [llength $open] scan flops are on no chain, such as [lindex $open 0]"
    }
}

# ----------------------------------------------------------------------------
# Chain order along the built clock tree
# ----------------------------------------------------------------------------

# Chains stitched by location cross the clock tree's branches wherever a row walk passes from one leaf cluster
# to the next. At such a hop the launch and capture clock paths part near the root, and the early and late
# derates on the parted stretch come on top of the hold uncertainty: on the top's release layout one such hop at
# the fast corner had its capture clock 41 ps behind its launch clock after the pessimism credit, and 3,301 of
# the top's 10,861 hops had hold buffers (3.6% of its cell area). After the tree is built, each domain's flops are taken in the
# order of a walk down its tree, nearest first at every net: consecutive flops then share a leaf, or part only
# near the leaves. The walk's order is cut into the domain's chains as the stitch cut its stripes.

# Clock pins of cells that pass a clock on, and the flops at the ends
proc passes_clock {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    if {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]} {
        return 0
    }
    return 1
}

proc box_center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# The flops below a clock net in walk order, from the position given; returns the order and the last position
proc tree_walk {net position seen_name} {
    upvar $seen_name seen
    set order {}
    if {[dict exists $seen [$net getName]]} {
        return [list $order $position]
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {([string match SDF* $master] || [string match DFF* $master]) && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [list flop $inst [box_center $inst]]
        } elseif {[passes_clock $iterm]} {
            foreach output [output_nets $inst] {
                lappend sinks [list net $output [box_center $inst]]
            }
        }
    }
    while {[llength $sinks]} {
        lassign $position x y
        set best 0
        set best_distance -1
        set index 0
        foreach sink $sinks {
            lassign [lindex $sink 2] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $sinks $best] kind object location
        set sinks [lreplace $sinks $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set position $location
        } else {
            lassign [tree_walk $object $location seen] below position
            lappend order {*}$below
        }
    }
    return [list $order $position]
}

# The flops of a chain from its head, walked back from scan_out through scan inputs, buffers and inverters.
# Repair has rebuilt some flop outputs into trees of buffers and inverter pairs, with scan inputs on their
# branches; the polarity at every scan input is still that of the flop's output.
proc chain_members {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [lreverse $flops]
}

# Buffers and inverters left without loads once the scan inputs have left their nets
proc remove_unloaded_buffers {} {
    set block   [ord::get_db_block]
    set removed 0
    set found   1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

proc scan_tree_order {scan_chains} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after  0
    dict for {clock_port chains} $scan_chains {
        # The chains' heads, their members and the walk over the domain's tree
        set heads   {}
        set members {}
        foreach chain $chains {
            set flops [chain_members $chain]
            if {![llength $flops]} {
                error "scan: chain $chain holds no flops"
            }
            dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
            foreach flop $flops {
                dict set members [$flop getName] $chain
            }
        }
        set seen {}
        set port [$block findBTerm $clock_port]
        set port_box [$port getBBox]
        lassign [tree_walk [$port getNet] [list [$port_box xCenter] [$port_box yCenter]] seen] walk
        set order {}
        foreach flop $walk {
            if {[dict exists $members [$flop getName]]} {
                lappend order $flop
                dict unset members [$flop getName]
            }
        }
        if {[dict size $members]} {
            error "scan: [dict size $members] flops of the $clock_port chains lie on no branch of its tree"
        }

        # Cut into chains as before: equal shares, the last one shorter
        set size [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
        foreach chain $chains {
            set part  [move_first_stage_from_end [lrange $order 0 [expr {$size - 1}]]]
            set order [lrange $order $size end]

            # The chain ends at the port's own buffer where placement gave it one, else at the port
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set out_end  $out_port
            foreach iterm [[$out_port getNet] getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set out_end [[$iterm getInst] findITerm A]
                }
            }
            $out_end disconnect
            set tail_net [dict get $heads $chain]
            foreach flop $part {
                [$flop findITerm SI] disconnect
            }
            foreach flop $part {
                [$flop findITerm SI] connect $tail_net
                set output [$flop findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_[$flop getId]_qn"]
                }
                set tail_net [$output getNet]
            }
            $out_end connect $tail_net
            puts "scan: chain $chain on $clock_port reordered along its tree, [llength $part] flops"
        }
    }
    puts "scan: [remove_unloaded_buffers] buffers without loads removed"
    scan_check_complete
}
