# ============================================================================
# shift_balance.tcl : partition clock pins in shift on the global routes
# ============================================================================

# The scan_clk lines and the trees were balanced on placement estimates, and the routes moved each
# partition's port_clk pin by up to 80 ps against its core_clk pin in shift. On the global routes each port
# branch gains or loses delay stages until its pin lies within half a step of the target again. The
# partition's shift constraints allow only their own window there, and repair at the top cannot mend a path
# inside a partition.

source flow/pbuf_top/shift_offsets.tcl

set block    [ord::get_db_block]
set master   [lindex $clock_buffers 0]
set step     [expr {$clock_balance_step / 2}]
# The partitions by name, since removing a stage destroys instances while the loop runs
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "pbuf_cluster" ?
    [$inst getName] : [continue]}}]
foreach partition $partitions {
    regexp {(\d+)$} $partition -> cluster
    set mux_pin   [$block findITerm u_port_clock_mux$cluster.u_nand_scan/A]
    set box       [[$mux_pin getInst] getBBox]
    set location  [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    set added     0
    set removed   0
    set offset    [port_offset $partition shift_slow]
    while {$offset < $partition_port_shift_target - $step} {
        set net [[$mux_pin getNet] getName]
        unset_dont_touch [get_nets $net]
        insert_buffer -load_pins [list u_port_clock_mux$cluster.u_nand_scan/A] -buffer_cell $master \
            -location $location -buffer_name ${partition}_port_clk_route_delay_$added \
            -net_name ${partition}_port_clk_route_delay_$added
        set_dont_touch [get_nets [list $net [[$mux_pin getNet] getName]]]
        estimate_parasitics -global_routing
        incr added
        set offset [port_offset $partition shift_slow]
    }
    while {$offset > $partition_port_shift_target + $step} {
        set stages [lmap stage [$block getInsts] {expr {[string match ${partition}_port_clk_*_delay_* [$stage getName]] ?
            $stage : [continue]}}]
        if {![llength $stages]} {
            break
        }
        set stage [lindex $stages 0]
        set nets  [list [[[$stage findITerm A] getNet] getName] [[[$stage findITerm Y] getNet] getName]]
        unset_dont_touch [get_nets $nets]
        remove_buffers [$stage getName]
        foreach name $nets {
            if {[$block findNet $name] ne "NULL"} {
                set_dont_touch [get_nets $name]
            }
        }
        estimate_parasitics -global_routing
        incr removed
        set offset [port_offset $partition shift_slow]
    }
    puts [format "groute: %s port_clk pin %+.1f ps after its core_clk pin in shift, %d stages added, %d removed" \
        $partition $offset $added $removed]
}
