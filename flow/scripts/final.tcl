# ============================================================================
# final.tcl : final database, netlist and parasitics
# ============================================================================

source flow/scripts/load.tcl

read_db $build_dir/6_3_eco.odb

# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db      $build_dir/7_final.odb
write_def     $build_dir/7_final.def
write_verilog -remove_cells $physical_cells $build_dir/7_final.v

# The kit has one set of extraction rules, so every corner's SPEF holds the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build_dir/7_final_$corner.spef
}
