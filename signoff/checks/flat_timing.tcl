# ============================================================================
# flat_timing.tcl : flat timing and core_clk tree across the levels
# ============================================================================

# One session times the whole hierarchy: the top's netlist, every partition copy linked from the partition's
# netlist, each with its own parasitics, at every corner in both modes. It writes two reports and prints the
# clock tree's line and the timing's line.
set stage           [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : "7_final"}]
set level           $::env(LEVEL)
if {$level eq "pbuf_cluster"} {
    set partition_stage $stage
}
source signoff/checks/common.tcl

# Netlist and parasitics of a stage: the flow's own, or those written for the checks before routing
proc stage_files {level stage corners} {
    set build_dir build/$level
    if {[file exists $build_dir/${stage}_[lindex $corners 0].spef]} {
        set netlist $build_dir/$stage.v
        set spefs   [lmap corner $corners {string cat $build_dir/${stage}_$corner.spef}]
    } else {
        set netlist $build_dir/checks/$stage.v
        set spefs   [lmap corner $corners {string cat $build_dir/checks/${stage}_estimate.spef}]
    }
    require_file $netlist
    foreach spef $spefs {
        require_file $spef
    }
    list $netlist $spefs
}

proc scene_names {mode corners} {
    lmap corner $corners {expr {$mode eq "func" ? $corner : "shift_$corner"}}
}

if {[catch {
    set platform $::env(PLATFORM_DIR)
    set corners  {slow typical fast}
    set corner_process {slow SS typical TT fast FF}

    # Limits of the specification: core_clk skew and insertion, in ps
    set tree_limits {
        pbuf_cluster {skew 80.0 insertion 350.0}
        pbuf_top     {skew 100.0 insertion 600.0}
        pbuf_top_2p  {skew 100.0 insertion 600.0}
    }

    set reports build/$level/reports
    file mkdir $reports
    file delete $reports/clock_tree.rpt $reports/flat_timing.rpt

    # ------------------------------------------------------------------------
    # Libraries by corner
    # ------------------------------------------------------------------------

    define_corners {*}$corners
    set nldm $platform/lib/NLDM
    set corner_libraries {}
    foreach corner $corners {
        set process [dict get $corner_process $corner]
        set files {}
        foreach vt {RVT LVT SLVT} {
            lappend files \
                $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
                $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
                $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        }
        foreach master [dict get $level_srams $level] {
            lappend files $nldm/$master.lib
        }
        foreach file $files {
            read_liberty -corner $corner [require_file $file]
        }
        dict set corner_libraries $corner $files
    }

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------

    # The partition's netlist defines the module that the top instantiates eight times, so no view of the
    # partition is read
    lassign [stage_files pbuf_cluster $partition_stage $corners] partition_netlist partition_spefs
    read_verilog $partition_netlist
    set copies {}
    if {[is_top_level $level]} {
        lassign [stage_files $level $stage $corners] top_netlist top_spefs
        read_verilog $top_netlist
        set matches [regexp -all -inline -line {^\s*pbuf_cluster\s+(\S+)\s*\(} [read [open $top_netlist]]]
        set copies  [lsort -dictionary [lmap {match name} $matches {set name}]]
        if {[llength $copies] != 8} {
            error "expected 8 partition copies in $top_netlist, found [llength $copies]"
        }
    }
    link_design [dict get $level_modules $level]

    # ------------------------------------------------------------------------
    # Modes
    # ------------------------------------------------------------------------

    # Port budgets count from the built trees, as in sign-off
    set ::clock_tree_built 1
    foreach mode {func shift} {
        set_mode $mode
        if {$mode eq "shift"} {
            foreach corner $corners {
                define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
            }
        }
        with_output_to_variable messages { read_sdc [require_file constraints/$level.$mode.sdc] }
        if {[regexp -line {^\[ERROR .*|^\[WARNING .*(not found|does nothing|matches nothing).*} $messages line]} {
            error "constraints/$level.$mode.sdc: $line"
        }
        set_propagated_clock [all_clocks]

        # The partition's crossings between core_clk and its port_clk lie inside each copy, so the top's
        # constraints have none of them. They get the bounds that the partition's own constraints give.
        if {[is_top_level $level] && $mode eq "func"} {
            foreach copy $copies {
                regexp {(\d+)$} $copy -> cluster
                set port_clock [get_clocks port_clk$cluster]
                set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to $port_clock
                set_false_path -hold -from [get_clocks core_clk] -to $port_clock
                set_max_delay 1000.0 -ignore_clock_latency -from $port_clock -to [get_clocks core_clk]
                set_false_path -hold -from $port_clock -to [get_clocks core_clk]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    foreach corner $corners index [lsearch -all $corners *] {
        foreach scene [list $corner shift_$corner] {
            if {[is_top_level $level]} {
                read_spef -corner $scene [lindex $top_spefs $index]
                foreach copy $copies {
                    read_spef -corner $scene -path $copy [lindex $partition_spefs $index]
                }
            } else {
                read_spef -corner $scene [lindex $partition_spefs $index]
            }
        }
    }
    set parasitics_note [expr {[string match */checks/* [lindex [expr {[is_top_level $level] ? $top_spefs : $partition_spefs}] 0]] ?
                              "estimated from placement" : "extracted"}]

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------

    # Every core_clk flop in the hierarchy, by its functional clock. Latches, clock gates and macros are no
    # sinks of the tree.
    set_mode func
    set sinks {}
    # A flop that core_clk reaches only through a clock mux that the mode holds on another input (the partitions'
    # port_clk muxes take their scan input from the core tree) carries no core_clk arrival and is no sink.
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[regexp {^(SDF|DFF)} $master] && "core_clk" in $clocks} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        error "no core_clk flop found"
    }

    # Arrival of the rising clock edge at a pin, midway between early and late, in ps
    proc clock_arrival {pin scene clock} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
            error "no arrival of $clock at [get_full_name $pin] in scene $scene"
        }
        expr {($early + $late) / 2.0}
    }

    set tree_report [open $reports/clock_tree.rpt w]
    puts $tree_report "core_clk tree of $level at $stage, partition at $partition_stage, parasitics $parasitics_note"
    puts $tree_report "[llength $sinks] core_clk flops; arrival of the rising edge at each clock pin from the clock root"
    puts $tree_report ""
    puts $tree_report [format "%-6s %-8s %-9s %10s %10s %10s  %-s" Mode Corner Clock "Min ps" "Max ps" "Skew ps" \
                           "Earliest and latest pins"]

    set limits    [dict get $tree_limits $level]
    set tree_fail {}
    set tree_figures {}
    foreach mode {func shift} clock {core_clk scan_clk} {
        set_mode $mode
        foreach corner {slow fast} {
            set scene [lindex [scene_names $mode $corner] 0]
            set least {}
            set most  {}
            foreach pin $sinks {
                set time [clock_arrival $pin $scene $clock]
                if {$least eq "" || $time < [lindex $least 0]} {
                    set least [list $time [get_full_name $pin]]
                }
                if {$most eq "" || $time > [lindex $most 0]} {
                    set most [list $time [get_full_name $pin]]
                }
            }
            set skew [expr {[lindex $most 0] - [lindex $least 0]}]
            puts $tree_report [format "%-6s %-8s %-9s %10.1f %10.1f %10.1f  %s, %s" $mode $corner $clock \
                                   [lindex $least 0] [lindex $most 0] $skew [lindex $least 1] [lindex $most 1]]

            # The limits name core_clk, so the shift figures are reported and not judged
            if {$mode eq "func"} {
                lappend tree_figures [format "%s skew %.1f insertion %.1f" $corner $skew [lindex $most 0]]
                if {$skew > [dict get $limits skew]} {
                    lappend tree_fail [format "%s skew %.1f ps" $corner $skew]
                }
                if {[lindex $most 0] > [dict get $limits insertion]} {
                    lappend tree_fail [format "%s insertion %.1f ps" $corner [lindex $most 0]]
                }
            }
        }
    }
    puts $tree_report [format "\nLimits: skew %.0f ps, insertion %.0f ps, at every corner in the functional mode" \
                           [dict get $limits skew] [dict get $limits insertion]]
    close $tree_report

    set tree_verdict [expr {[llength $tree_fail] ? "FAIL" : "PASS"}]
    puts [format "%s clock_tree %s %s: %s (limits skew %.0f ps, insertion %.0f ps)%s" $tree_verdict $level $stage \
              [join $tree_figures ", "] [dict get $limits skew] [dict get $limits insertion] \
              [expr {[llength $tree_fail] ? "; over: [join $tree_fail {, }]" : ""}]]

    # ------------------------------------------------------------------------
    # Setup and hold
    # ------------------------------------------------------------------------

    set timing_report [open $reports/flat_timing.rpt w]
    puts $timing_report "Flat timing of $level at $stage, partition at $partition_stage, parasitics $parasitics_note"
    if {[llength $copies]} {
        puts $timing_report "Partition copies: [join $copies {, }]"
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    puts $timing_report "\nParasitic annotation\n[string trim $annotation]"
    puts $timing_report ""
    puts $timing_report [format "%-6s %-8s %12s %12s" Mode Corner "Setup ps" "Hold ps"]

    set timing_fail {}
    set worst {}
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $corners {
            set scene [lindex [scene_names $mode $corner] 0]
            set slacks {}
            foreach delay {max min} {
                set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 \
                              -endpoint_path_count 1]
                if {![llength $ends]} {
                    error "no $delay path found in scene $scene"
                }
                set slack [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
                lappend slacks [expr {[sta::time_sta_ui $slack]}]
            }
            lassign $slacks setup hold
            puts $timing_report [format "%-6s %-8s %12.1f %12.1f" $mode $corner $setup $hold]
            dict set worst $mode $corner $slacks
            if {$setup < 0.0} {
                lappend timing_fail [format "%s %s setup %.1f" $mode $corner $setup]
            }
            if {$hold < 0.0} {
                lappend timing_fail [format "%s %s hold %.1f" $mode $corner $hold]
            }
        }
    }

    foreach mode {func shift} {
        set_mode $mode
        foreach corner $corners {
            set scene [lindex [scene_names $mode $corner] 0]
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -scenes $scene -path_delay $delay -group_path_count 2 -digits 1
                }
                puts $timing_report "\n$mode $corner [dict get {max setup min hold} $delay] paths\n$text"
            }
        }
    }
    close $timing_report

    set figures {}
    foreach mode {func shift} {
        set setups {}
        set holds  {}
        foreach corner $corners {
            lassign [dict get $worst $mode $corner] setup hold
            lappend setups $setup
            lappend holds $hold
        }
        lappend figures [format "%s setup %.1f hold %.1f" $mode [tcl::mathfunc::min {*}$setups] \
                             [tcl::mathfunc::min {*}$holds]]
    }
    set timing_verdict [expr {[llength $timing_fail] ? "FAIL" : "PASS"}]
    puts [format "%s flat_timing %s %s: worst slack ps over SS, TT, FF: %s%s" $timing_verdict $level $stage \
              [join $figures ", "] [expr {[llength $timing_fail] ? "; negative: [join $timing_fail {, }]" : ""}]]

    exit [expr {$tree_verdict eq "PASS" && $timing_verdict eq "PASS" ? 0 : 1}]
} message]} {
    puts "FAIL flat_timing $level $stage: $message"
    exit 1
}
