# ============================================================================
# shift_offsets.tcl : offset of each partition's clock pins in shift
# ============================================================================

# Late arrival of the rising scan_clk edge at a pin in one scene, in ps
proc shift_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(scan_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "shift_offsets: no scan_clk arrival at $pin in scene $scene"
    }
    return $late
}

proc port_offset {partition scene} {
    expr {[shift_arrival $partition/port_clk $scene] - [shift_arrival $partition/core_clk $scene]}
}
