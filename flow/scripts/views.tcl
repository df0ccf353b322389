# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output. At the
# top, load.tcl reads the partition's own view of the same corner, so the partitions are timed as the parent
# will time them.
set corner  $::env(CORNER)
set corners [list $corner]
source flow/scripts/load.tcl

if {![info exists asynchronous_ports] || ![llength $asynchronous_ports]} {
    error "views: the settings of $level name no asynchronous_ports"
}

read_db $build_dir/7_final.odb

# The view's arcs must not hold the delay of a driver at the clock port, which the parent adds itself, so the
# functional constraints are read without their set_driving_cell lines
set view_sdc $build_dir/views/$level.views.sdc
file mkdir [file dirname $view_sdc]
set source [open $design_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final_$corner.spef

set library $build_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $library

source flow/scripts/liberty.tcl
recovery_arcs $library $asynchronous_ports

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
