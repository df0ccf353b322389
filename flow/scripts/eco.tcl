# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set corners {slow fast}
source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_db $build_dir/6_route.odb
read_modes $design_sdc $shift_sdc {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The last misses that the global routes' estimates hid are repaired on the extracted wires, with the delay
# cells freed for hold as in the earlier stages. Fillers make room for the new cells and come back after.
if {![llength [info procs repair_routed]]} {
    error "eco: no routed repair; the make include's hooks define it"
}
remove_fillers

# A level may ask for repeaters on its long clock wires first
if {[info exists clock_wire_target]} {
    source flow/scripts/clock_wires.tcl
}

set cells [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
unset_dont_use $cells
set design_args [expr {[info exists repair_case_ports] ? "-case_ports" : ""}]
if {[info exists eco_slew_margin]} {
    lappend design_args -slew_margin $eco_slew_margin
}
repair_routed [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}] \
    [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0.0}] $design_args
set_dont_use $cells

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

write_db $build_dir/6_3_eco.odb
