# ============================================================================
# place_trial.tcl : global route trial of the two-port pool placement
# ============================================================================

# The base top's trial: paths by unit and clock as placed and on the global routes, and the congestion report
source flow/pbuf_top/place_trial.tcl

# ----------------------------------------------------------------------------
# Pool read and write paths
# ----------------------------------------------------------------------------

# The read path runs from a register file's clock, through its 218 ps clock-to-output and the 4:1 select, to the
# column register. The write path runs from the writer's holding register to the write pins.
set report [open $reports/4_place_trial_pool.rpt w]
set pool_reads  [get_pins -hierarchical u_pool.u_pool_col*.u_macro/rdata_out*]
set pool_writes [get_pins -hierarchical {u_pool.u_pool_col*.u_macro/wdata_in* u_pool.u_pool_col*.u_macro/waddr_in*
                                         u_pool.u_pool_col*.u_macro/wen_in}]
set pool_ends   [get_pins -hierarchical {u_pool.u_pool_col*.u_macro/raddr_in* u_pool.u_pool_col*.u_macro/ren_in}]
foreach {title options} [list \
        "read data to the column registers" [list -through $pool_reads] \
        "write data, address and enable"     [list -to $pool_writes] \
        "read address and enable"            [list -to $pool_ends]] {
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -group_path_count 1 -fields {slew capacitance fanout} -digits 1
    }
    puts $report "$title, global routes\n$text"
    with_output_to_variable text {
        report_checks -path_delay max {*}$options -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    }
    puts $report $text
}
close $report
