# ============================================================================
# layout_hooks.tcl : flow steps that are the router's own commands
# ============================================================================

# Timing repair on the routed wires: repair on extracted parasitics, route the changes, extract again, and undo
# a round that made things worse
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
