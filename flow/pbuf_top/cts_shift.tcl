# ============================================================================
# cts_shift.tcl : scan clock trunk and shift-mode domain balance
# ============================================================================

set corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_db $build_dir/5_0_trees.odb
set ::clock_tree_built 1
read_constraints $shift_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scripts/scan.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan clock trunk
# ----------------------------------------------------------------------------

# scan_clk reaches the scan input of every domain's clock mux, across the die from its west port. Placement
# buffered it as a data net, with buffers and pairs of inverters, so the core tree's mux saw it hundreds of
# picoseconds late, and the tree builder would balance it through the muxes against the registers of every
# domain. Those cells go, each mux input joins the port's net again, and one buffer at the port drives a line of
# clock buffers straight to each mux. Every domain is balanced to the core tree afterwards, so only the core
# mux's line sets the shift insertion, and it takes the shortest way.
# Each mux's scan NAND moves beside its output NAND, since placement left some of them by the scan_clk net, and
# a small gate then drove the wire between them in shift
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.u_nand_scan$} [$inst getName] -> mux]} {
        set out_box [[$block findInst $mux.u_nand_out] getBBox]
        $inst setLocation [$out_box xMax] [$out_box yMin]
    }
}

set port_net [[$block findBTerm scan_clk] getNet]
set nets     [list [list $port_net 0]]
set removed  {}
set loads    {}
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match *INV* $master]} {
            lappend removed $inst
            foreach output [output_nets $inst] {
                lappend nets [list $output [expr {$inversions + [string match *INV* $master]}]]
            }
        } elseif {$inversions % 2} {
            error "cts: scan_clk reaches [$inst getName] inverted"
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $removed {
    foreach output [output_nets $inst] {
        odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
}
foreach iterm $loads {
    $iterm connect $port_net
}
puts "cts: [llength $removed] placement buffers and inverters taken off scan_clk"

# A buffer for the loads {pin x y}, at their centre unless a place is given, returned as its own input
# {pin x y}. The tool may add a number to the name given, so the buffer is found as the new driver of the loads.
proc trunk_buffer {loads {x ""} {y ""}} {
    if {$x eq ""} {
        set x [expr {([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]) / [llength $loads]}]
        set y [expr {([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]]) / [llength $loads]}]
    }
    set name scan_clk_trunk_[incr ::trunk_buffers]
    insert_buffer -load_pins [get_pins [lmap load $loads {lindex $load 0}]] -buffer_cell [lindex $::clock_buffers 0] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set net [[[ord::get_db_block] findITerm [lindex $loads 0 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName]/A $x $y]
        }
    }
    error "cts: no driver on the trunk net [$net getName]"
}

# Repeaters from a load back towards a point, until the load lies within one wire span of it
proc trunk_reach {load x y} {
    lassign $load pin load_x load_y
    set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
    while {$span > $::trunk_wire} {
        set step [expr {$::trunk_wire / $span}]
        set load [trunk_buffer [list $load] [expr {$load_x + ($x - $load_x) * $step}] \
            [expr {$load_y + ($y - $load_y) * $step}]]
        lassign $load pin load_x load_y
        set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }
    return $load
}

# No trunk wire spans more than the wire distance, in microns. At 80 um, routed as a data net with a jog and
# a via every few microns, the last span brought the core mux's scan input to 98.8 ps at the slow corner.
set trunk_wire    60.0
set trunk_buffers 0
set mux_pins      {}
set port_mux_pins {}
foreach iterm [$port_net getITerms] {
    if {[string match u_port_clock_mux* [[$iterm getInst] getName]]} {
        lappend port_mux_pins $iterm
        continue
    }
    set box [[$iterm getInst] getBBox]
    lappend mux_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}
foreach iterm $port_mux_pins {
    $iterm disconnect
}
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x   [expr {[$port_box xCenter] / 1000.0}]
set port_y   [expr {[$port_box yCenter] / 1000.0}]
trunk_buffer [lmap mux_pin $mux_pins {trunk_reach $mux_pin $port_x $port_y}] $port_x $port_y
puts "cts: scan_clk trunk of $trunk_buffers buffers to [llength $mux_pins] clock muxes"

# The trunk's nets are clock nets, so that they are routed on the clock layers
foreach net [$block getNets] {
    if {[string match scan_clk_trunk_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
$port_net setSigType CLOCK

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach mux_pin $mux_pins {
    puts [format "cts: scan_clk at %-32s %7.1f ps" [lindex $mux_pin 0] \
        [get_property [get_pins [lindex $mux_pin 0]] arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Domain balance
# ----------------------------------------------------------------------------

# In shift scan_clk enters every domain's tree through that domain's clock mux, and the trees differ in insertion
# delay: the pclk and mc_clk trees are small, and a partition's port_clk pin has no tree at the top while its
# core_clk pin sits behind the core tree. Every path between domains would then need the difference as hold
# delay, on paths that are timed functionally too. Clock buffers ahead of the scan input of each small domain's
# mux bring its arrival to that of the core tree. They sit on the scan_clk branch, so functional clocks keep
# their own arrival.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc clock_pins {flops} {
    return [lmap flop $flops {get_pins [$flop getName]/CLK}]
}

# Adds clock buffers at a mux's scan input until the sample pins' mean arrival comes within half a step of the target
proc balance_branch {name mux sample_pins target} {
    set block    [ord::get_db_block]
    set box      [[$block findInst $mux.u_nand_scan] getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    set stages   0
    while {[mean_arrival $sample_pins] < $target - $::clock_balance_step / 2} {
        insert_buffer -load_pins [list $mux.u_nand_scan/A] -buffer_cell [lindex $::clock_buffers 0] \
            -location $location -buffer_name ${name}_shift_delay_$stages -net_name ${name}_shift_delay_$stages
        estimate_parasitics -placement
        incr stages
    }
    set offset [expr {[mean_arrival $sample_pins] - $target}]
    puts [format "cts: %s %.1f ps after %d stages, %+.1f ps from its target" $name [mean_arrival $sample_pins] \
        $stages $offset]
    return $offset
}

set core_arrival [mean_arrival [clock_pins [clock_domain_flops core_clk]]]
balance_branch pclk   u_apb_clock_mux [clock_pins [clock_domain_flops pclk]]   $core_arrival
balance_branch mc_clk u_mc_clock_mux  [clock_pins [clock_domain_flops mc_clk]] \
    [expr {$core_arrival - $mc_clk_shift_lead}]

# A partition's port_clk mux takes scan_clk from the core tree's net at that partition's core_clk pin, through a
# tap buffer beside the pin and delay stages at the mux, so that the two pins share the whole tree and differ
# only by the short branch. Their offset then varies little with the corner and with the early and late edges,
# which the partition's shift constraints can hold. In the functional mode the mux's select blocks the branch.
source flow/pbuf_top/shift_offsets.tcl
set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach iterm $port_mux_pins {
    regexp {u_port_clock_mux(\d+)} [[$iterm getInst] getName] -> cluster
    set partition u_cluster$cluster
    set core_pin  [$block findITerm $partition/core_clk]
    set pin_box   [$core_pin getBBox]
    set tap       [odb::dbInst_create $block $master ${partition}_port_clk_tap]
    $tap setLocation [$pin_box xCenter] [$pin_box yCenter]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${partition}_port_clk_tap_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [$core_pin getNet]
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
}
estimate_parasitics -placement

foreach iterm $port_mux_pins {
    regexp {u_port_clock_mux(\d+)} [[$iterm getInst] getName] -> cluster
    set partition u_cluster$cluster
    set box       [[$iterm getInst] getBBox]
    set location  [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    set stages    0
    while {[port_offset $partition slow] < $partition_port_shift_target - $clock_balance_step / 2} {
        insert_buffer -load_pins [list u_port_clock_mux$cluster.u_nand_scan/A] -buffer_cell [lindex $clock_buffers 0] \
            -location $location -buffer_name ${partition}_port_clk_shift_delay_$stages \
            -net_name ${partition}_port_clk_shift_delay_$stages
        estimate_parasitics -placement
        incr stages
    }
    lassign [port_window $partition slow] least most
    puts [format "cts: %s port_clk pin %+.1f to %+.1f ps after its core_clk pin in shift, %d stages" $partition \
        $least $most $stages]
    if {$least < $partition_port_shift_least || $most > $partition_port_shift_most} {
        error "cts: $partition port_clk pin lies outside the partition's window in shift"
    }
}

# In the functional mode scan_clk is a plain net, and repair would buffer the balanced trunk anew
set trunk_nets [lmap net [$block getNets] {expr {[string match scan_clk_trunk_* [$net getName]] || \
    [string match *_shift_delay_* [$net getName]] || [string match *_port_clk_tap_net [$net getName]] ?
    [$net getName] : [continue]}}]
lappend trunk_nets [$port_net getName]
foreach name $trunk_nets {
    [$block findNet $name] setSigType CLOCK
}
set_dont_touch [get_nets $trunk_nets]
puts "cts: [llength $trunk_nets] scan_clk trunk, tap and balance nets kept as built"

# The net from each port mux's scan NAND to its output NAND closes the balanced branch. Repair on the global
# routes once buffered one of them after the branch was balanced, which moved that partition's port_clk pin
# 23 ps later in shift, out of its window, so it is kept as built too. In the functional mode it is constant.
set mux_nets [lmap iterm $port_mux_pins {[[[$iterm getInst] findITerm Y] getNet] getName}]
set_dont_touch [get_nets $mux_nets]
puts "cts: [llength $mux_nets] port mux scan nets kept as built"

detailed_placement
check_placement -verbose

write_db $build_dir/5_1_cts.odb
