# ============================================================================
# shift_offsets.tcl : offset of each partition's clock pins in shift
# ============================================================================

# Early and late arrival of the rising scan_clk edge at a pin in one scene, in ps
proc shift_arrivals {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(scan_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "shift_offsets: no scan_clk arrival at $pin in scene $scene"
    }
    return [list $early $late]
}

# The least and the most offset of a partition's port_clk pin after its core_clk pin, as its shift constraints
# count them: the port pin's early edge against the core pin's late one, and the other way round. Both pins
# hang from the net at the core pin, whose own spread between early and late the two share and is credited.
proc port_window {partition scene} {
    set block  [ord::get_db_block]
    set common ""
    foreach iterm [[[$block findITerm $partition/core_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set common "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$common eq ""} {
        error "shift_offsets: no driver on the net at $partition/core_clk"
    }
    lassign [shift_arrivals $partition/core_clk $scene] core_early core_late
    lassign [shift_arrivals $partition/port_clk $scene] port_early port_late
    lassign [shift_arrivals $common $scene] common_early common_late
    set credit [expr {$common_late - $common_early}]
    return [list [expr {$port_early - $core_late + $credit}] [expr {$port_late - $core_early - $credit}]]
}

# The middle of that window
proc port_offset {partition scene} {
    lassign [port_window $partition $scene] least most
    return [expr {($least + $most) / 2.0}]
}
