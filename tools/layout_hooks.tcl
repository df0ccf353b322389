# ============================================================================
# layout_hooks.tcl : flow steps that are the router's own commands
# ============================================================================

# Timing repair on the routed wires: repair on extracted parasitics, route the changes, extract again, and undo
# a round that made things worse. Six rounds and the further ones that a closing miss earns: on the top, three
# left -19.5 ps where each had gained 16 to 25 ps.
proc repair_routed {setup_margin hold_margin {design_args {}}} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 6 -more_rounds \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -design_args $design_args
}

# Wire estimates from the kit's extraction rules, so that the estimates of the placement and of the global
# routes foretell the extraction that sign-off makes. Without them the global routes' estimate read the top's
# long clock wires up to 40% slower than extraction, and hold repair on that estimate buffered port inputs that
# sign-off found tens of picoseconds clear.
proc foretell_extraction {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
}
