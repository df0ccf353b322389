# ============================================================================
# cts_repair.tcl : timing repair of both modes on the built trees
# ============================================================================

set corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_db $build_dir/5_1_cts.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# A level may ask for estimates that foretell sign-off's extraction, which the make include's hooks give
if {[info exists estimates_from_extraction] && $estimates_from_extraction} {
    foretell_extraction
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the mean arrival of the built tree. In shift one scan clock reaches both trees, so
# every path between them and every chain hop is a hold path too.
read_modes $design_sdc $shift_sdc {estimate_parasitics -placement}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold delay at wide inputs
# ----------------------------------------------------------------------------

# The shift window reaches the input ports in full, since their launch has no clock path in common with the
# registers. An input that fans out to many registers, such as rdata into the staging buffer, gets that delay once
# behind its port buffer, where hold repair would give each register its own.
proc delay_wide_inputs {margin buffer min_fanout rounds} {
    set block  [ord::get_db_block]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set stages 0
    for {set round 0} {$round < $rounds} {incr round} {
        set added 0
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in $clocks || [get_property $port slack_min] >= $margin} {
                continue
            }

            # Only a port with a buffer of its own, whose output net is wide; the delay cells of earlier rounds
            # lie between them
            set iterms [[[$block findBTerm $name] getNet] getITerms]
            if {[llength $iterms] != 1} {
                continue
            }
            set port_buffer [[lindex $iterms 0] getInst]
            if {![string match BUF* [[$port_buffer getMaster] getName]]} {
                continue
            }
            set wide_net [[$port_buffer findITerm Y] getNet]
            while {[llength [$wide_net getITerms]] == 2} {
                set load [lindex [lmap iterm [$wide_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
                if {![string match shift_hold_* [$load getName]]} {
                    break
                }
                set wide_net [[$load findITerm Y] getNet]
            }
            if {[llength [$wide_net getITerms]] - 1 < $min_fanout} {
                continue
            }

            insert_buffer -net [$wide_net getName] -buffer_cell $buffer \
                -buffer_name shift_hold_[incr stages] -net_name shift_hold_net_$stages
            incr added
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "cts: $stages hold delay cells behind wide inputs"
}
set_mode shift
delay_wide_inputs $hold_margin $hold_buffer 8 6
set_mode func

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A level may ask for the trees of its inputs under case analysis again, which later stages leave alone otherwise
repair_design {*}[expr {[info exists repair_case_ports] ? "-case_ports" : ""}]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
