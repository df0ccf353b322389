# ============================================================================
# groute.tcl : global route and repair of both modes on its routes
# ============================================================================

set corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_db $build_dir/5_cts.odb
source $platform/setRC.tcl

# A level may ask for estimates that foretell sign-off's extraction, which the make include's hooks give
if {[info exists estimates_from_extraction] && $estimates_from_extraction} {
    foretell_extraction
}

# The port budgets' registers are chosen on the placement's wires, since the global routes come later
read_modes $design_sdc $shift_sdc {estimate_parasitics -placement}

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M6 is the partition's top layer and M7 the top's
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# An overflow that remains stops the stage
global_route -congestion_report_file $reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental

# A level's own clock balance on the global routes
if {[info exists groute_balance]} {
    source $groute_balance
}

# A level may keep a share of each slew limit in hand, since routing and sign-off's extraction add to the
# global routes' estimate. A level may ask for the trees of its inputs under case analysis again, which later
# stages leave alone otherwise. The timer judges no slew on a net that case analysis holds constant, and
# sign-off does, so for that repair the mode inputs switch, and they take the constraints' values again after
# it.
set slew_keep [expr {[info exists design_slew_margin] ? [list -slew_margin $design_slew_margin] : {}}]
if {[info exists repair_case_ports]} {
    set mode_ports [get_ports $case_port_buffers]
    foreach mode {func shift} {
        set_mode $mode
        foreach port $mode_ports {
            catch {unset_case_analysis $port}
        }
    }
    set_mode func
    repair_design -case_ports {*}$slew_keep
    foreach {mode values} $case_port_values {
        set_mode $mode
        dict for {name value} $values {
            set_case_analysis $value [get_ports $name]
        }
    }
    set_mode func
} else {
    repair_design {*}$slew_keep
}
# Cells that met setup keep their size, since smaller ones would only reopen hold
repair_timing -setup -setup_margin $setup_margin -skip_size_down
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt

check_placement -verbose
write_db $build_dir/6_1_groute.odb

