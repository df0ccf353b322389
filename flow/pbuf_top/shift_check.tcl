# ============================================================================
# shift_check.tcl : partition clock pin offsets in shift on the final layout
# ============================================================================

# The partition's shift constraints hold its port_clk port between the least and the most offset after its
# core_clk port at every corner. The stage fails if the routed layout leaves a partition outside.

set corners {slow fast}
source flow/scripts/load.tcl
source flow/pbuf_top/shift_offsets.tcl

read_db $build_dir/7_final.odb
set ::clock_tree_built 1
set_mode shift
dict for {corner files} $corner_libraries {
    define_scene shift_$corner -mode shift -liberty $files
}
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner shift_$corner $build_dir/7_final_$corner.spef
}

set report  [open $build_dir/reports/7_final_shift_offsets.rpt w]
set outside {}
puts $report "Offset of each partition's port_clk pin after its core_clk pin in shift, ps, from the port pin's early"
puts $report "edge against the core pin's late one to the port pin's late edge against the core pin's early one"
puts $report [format "allowed %.1f to %.1f at every corner\n" $partition_port_shift_least $partition_port_shift_most]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pbuf_cluster"} {
        continue
    }
    set line [format "%-12s" [$inst getName]]
    foreach corner $corners {
        lassign [port_window [$inst getName] shift_$corner] least most
        append line [format "  %s %+7.1f to %+7.1f" $corner $least $most]
        if {$least < $partition_port_shift_least || $most > $partition_port_shift_most} {
            lappend outside "[$inst getName] $corner [format "%+.1f to %+.1f" $least $most]"
        }
    }
    puts $report $line
}

# The mc_clk and pclk trees against the core tree in shift, at the slow corner, for the record
source flow/scripts/scan.tcl
proc mean_late {flops} {
    set pins [lmap flop $flops {get_pins [$flop getName]/CLK}]
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}
set core_mean [mean_late [clock_domain_flops core_clk]]
puts $report [format "\nMean late arrival at the slow corner: core_clk tree %.1f ps, mc_clk tree %+.1f ps, pclk tree %+.1f ps" \
    $core_mean [expr {[mean_late [clock_domain_flops mc_clk]] - $core_mean}] \
    [expr {[mean_late [clock_domain_flops pclk]] - $core_mean}]]
close $report
puts [read [open $build_dir/reports/7_final_shift_offsets.rpt]]
if {[llength $outside]} {
    error "shift_check: port_clk pins outside the partition's window: [join $outside {, }]"
}
