# ============================================================================
# clock_slew.tcl : clock network slew against the constraints' limit
# ============================================================================

# Prints one line per scene, the worst pin of the clock network in it, and one line per mode with the limit that
# its constraints set. clock_slew.py judges them.
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
set corners {slow typical fast}

if {[catch {
    source flow/scripts/load.tcl
    source signoff/checks/common.tcl

    read_db [require_file $build_dir/$stage.odb]
    source $platform/setRC.tcl

    # ------------------------------------------------------------------------
    # Constraints, with the clock path limits that they set
    # ------------------------------------------------------------------------

    # The limit is taken as the constraint file sets it, loops and variables included: every call of
    # set_max_transition on clocks is noted for the mode being read, then passed on to the timer.
    rename set_max_transition timer_set_max_transition
    set clock_limits {}
    proc set_max_transition {args} {
        set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
        lassign $words slew objects
        if {"-data_path" ni $args || "-clock_path" in $args} {
            foreach object $objects {
                if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
                    continue
                }
                dict lappend ::clock_limits $::reading_mode $name $slew
            }
        }
        timer_set_max_transition {*}$args
    }

    set ::clock_tree_built 1
    foreach mode {func shift} file [list $design_sdc $shift_sdc] {
        set ::reading_mode $mode
        set_mode $mode
        if {$mode eq "shift"} {
            dict for {corner files} $corner_libraries {
                define_scene shift_$corner -mode shift -liberty $files
            }
        }
        read_constraints [require_file $file]
        set_propagated_clock [all_clocks]
    }

    # Extracted parasitics of each corner where the flow wrote them. A stage before routing has the estimate
    # that level_netlist.tcl writes from its placement or global routes, and the result line says so.
    if {[file exists $build_dir/${stage}_[lindex $corners 0].spef]} {
        set parasitics extracted
        set spefs [lmap corner $corners {string cat $build_dir/${stage}_$corner.spef}]
    } else {
        set parasitics estimated
        set spefs [lrepeat [llength $corners] $build_dir/checks/${stage}_estimate.spef]
    }
    foreach corner $corners spef $spefs {
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene [require_file $spef]
        }
    }
    puts "PARASITICS $parasitics"

    # ------------------------------------------------------------------------
    # Clock network pins of each mode
    # ------------------------------------------------------------------------

    # Every pin on a net that a clock of the mode reaches, from the clock's source through buffers, inverters,
    # muxes and clock gates to the register, latch, SRAM or partition pin that it clocks. A pin counts where the
    # timer carries a clock of the mode, so the input that a mux's case value shuts off is left out.
    proc clock_network_pins {} {
        set block [ord::get_db_block]
        set nets  {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set name [get_full_name $source]
                if {[get_property $source is_port]} {
                    lappend nets [[$block findBTerm $name] getNet]
                } else {
                    lappend nets [[$block findITerm $name] getNet]
                }
            }
        }
        set seen {}
        set pins {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set name   [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
                set pin    [get_pins -quiet $name]
                if {![llength $pin] || ![llength [get_property $pin clocks]]} {
                    continue
                }
                dict set pins $name $pin
                if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    set output_name [string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]
                    set output_pin  [get_pins $output_name]
                    if {[llength [get_property $output_pin clocks]]} {
                        dict set pins $output_name $output_pin
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        return $pins
    }

    # Greatest slew of either edge at a pin in one scene, in ps
    proc pin_slew {pin scene} {
        with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
        if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
            error "unparsed slew of [get_full_name $pin] in scene $scene: [string trim $text]"
        }
        expr {max($rise, $fall)}
    }

    set reports $build_dir/reports
    file mkdir $reports
    set report [open $reports/clock_slew.rpt w]
    puts $report "Clock network slew of $level at $stage, $parasitics parasitics"

    foreach mode {func shift} {
        set_mode $mode
        set limits {}
        if {[dict exists $clock_limits $mode]} {
            dict for {clock slews} [dict get $clock_limits $mode] {
                dict set limits $clock [tcl::mathfunc::min {*}$slews]
                puts "LIMIT $mode $clock [dict get $limits $clock]"
            }
        }
        foreach clock [all_clocks] {
            if {![dict exists $limits [get_name $clock]]} {
                puts "LIMIT $mode [get_name $clock] none"
            }
        }
        set pins [clock_network_pins]
        if {![dict size $pins]} {
            error "no clock network pin found in mode $mode"
        }
        puts $report "\n$mode: [dict size $pins] clock network pins"
        foreach corner $corners {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            # A pin that several clocks reach takes the tightest of their limits. The worst pin is the one
            # nearest its limit, or furthest over it.
            set worst {}
            set slews {}
            dict for {name pin} $pins {
                set slew   [pin_slew $pin $scene]
                set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
                set limit  {}
                foreach clock $clocks {
                    if {[dict exists $limits $clock]} {
                        lappend limit [dict get $limits $clock]
                    }
                }
                set limit  [expr {[llength $limit] ? [tcl::mathfunc::min {*}$limit] : "none"}]
                set excess [expr {$limit eq "none" ? $slew : $slew - $limit}]
                lappend slews [list $name $slew $limit]
                if {$worst eq "" || $excess > [lindex $worst 0]} {
                    set worst [list $excess $name $slew $limit [join $clocks ,]]
                }
            }
            lassign $worst excess name slew limit clocks
            puts [format "SLEW %s %s %s %.2f %s %s %d" $mode $corner $name $slew $limit $clocks [dict size $pins]]
            puts $report "  $corner, ten slowest pins, slew and limit (ps):"
            foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
                puts $report [format "    %8.2f  %-8s %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
            }
        }
    }
    close $report
} message]} {
    puts "ERROR $message"
    exit 1
}
