# ============================================================================
# floorplan.tcl : outline, pins, taps and scan flops
# ============================================================================

source flow/scripts/load.tcl

# A level whose module keeps another level's name gives it in its settings
read_verilog $build_dir/1_synth.v
link_design [expr {[info exists design_module] ? $design_module : $level}]
read_sdc $design_sdc

# Settings of the router's own, given by the make include
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

# Outline, tracks, macros, taps and pins of the level
source flow/$level/floorplan.tcl

source flow/scripts/scan.tcl
scan_swap $scan_enable_port

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
