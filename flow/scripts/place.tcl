# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_db $build_dir/3_pdn.odb
read_constraints $design_sdc
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# A level's own placement regions, made on the netlist that the floorplan stage left
if {[info exists place_regions]} {
    source $place_regions
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scripts/scan.tcl
set block      [ord::get_db_block]
set row_pitch  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
scan_stitch $scan_chains $row_pitch

global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Every port that switches meets a buffer of its own, so the parent sees one load and one driver at each
buffer_ports -inputs -outputs

# Inputs under case analysis get no port buffer above, so a level that names them gives each its own at its pin
if {[info exists case_port_buffers]} {
    foreach port_name $case_port_buffers {
        set port_box [[$block findBTerm $port_name] getBBox]
        insert_buffer -net [[[$block findBTerm $port_name] getNet] getName] -buffer_cell $case_port_buffer \
            -location [list [expr {[$port_box xCenter] / 1000.0}] [expr {[$port_box yCenter] / 1000.0}]] \
            -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port_net
    }
}

# scan_en and test_mode are under case analysis in the functional constraints, so their trees are asked for here
repair_design -case_ports

# A level may share tie cells that repair gave each pin alone
if {[info exists place_ties]} {
    source $place_ties
}

# A level whose wires cross the die repairs setup here, since its unbuffered long wires would mislead the clock
# tree stage
if {[info exists place_setup_margin]} {
    repair_timing -setup -setup_margin $place_setup_margin
}

detailed_placement

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

check_placement -verbose
check_constrained
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1                        > $reports/4_place_setup.rpt
report_tns -digits 1                                    >> $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/4_place_setup.rpt
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
        > $reports/4_place_paths_$clock.rpt
}
report_design_area                                       > $reports/4_place_area.rpt

write_db      $build_dir/4_place.odb
write_def     $build_dir/4_place.def
write_verilog -remove_cells $physical_cells $build_dir/4_place.v
