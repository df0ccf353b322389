# ============================================================================
# hold_buffers.tcl : hold buffer area by cause against the budget
# ============================================================================

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
set corners {slow fast}

if {[catch {
    source flow/scripts/load.tcl
    source signoff/checks/common.tcl

    file delete $build_dir/reports/hold_buffers.rpt
    set limits {pbuf_cluster 8.0 pbuf_top 10.0 pbuf_top_2p 10.0}
    set limit  [dict get $limits $level]

    read_db [require_file $build_dir/$stage.odb]
    read_modes $design_sdc $shift_sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set parasitics [read_level_parasitics $build_dir $stage $corners]

    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Hold buffers and cell area
    # ------------------------------------------------------------------------

    # Hold repair names its buffers hold<N>, and the flow's delay behind wide inputs names them shift_hold_<N>.
    # Clock balance buffers (port_clk_delay_*, *_shift_delay_*) belong to the trees and are not counted.
    set hold_buffers {}
    set cell_area    0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_cell [$master getName]]} {
            continue
        }
        set area [master_area $master]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(hold|shift_hold_)[0-9]+$} [$inst getName]]} {
            dict set hold_buffers [$inst getName] $area
        }
    }
    if {$cell_area <= 0.0} {
        error "no standard cells in $stage.odb"
    }

    # ------------------------------------------------------------------------
    # Clock domain of every clock pin
    # ------------------------------------------------------------------------

    set domain_of [clock_pin_domains [functional_clock_ports]]

    # ------------------------------------------------------------------------
    # Cause of each chain
    # ------------------------------------------------------------------------

    # A chain of hold buffers is classified once, by the worst hold path through its first buffer over every
    # corner and mode. Its start and end points give the cause, in this order: a scan input or output, an SRAM
    # pin, a port of the level or of a partition, launch and capture in different functional domains, and
    # anything else.
    proc chain_head {name hold_buffers} {
        set block [ord::get_db_block]
        while {1} {
            set net [[[$block findInst $name] findITerm A] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getName]
                }
            }
            if {$driver eq "" || ![dict exists $hold_buffers $driver]} {
                return $name
            }
            set name $driver
        }
    }

    proc pin_kind {pin} {
        if {[get_property $pin is_port]} {
            return port
        }
        set inst [get_property $pin instance]
        set master [get_property [get_property $inst liberty_cell] name]
        if {[get_property $pin lib_pin_name] eq "SI"} {
            return scan
        }
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            return [expr {$master eq "pbuf_cluster" ? "partition" : "macro"}]
        }
        return cell
    }

    proc cause_of {head domain_of} {
        set ends [find_timing_paths -through [get_pins $head/A] -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1]
        if {![llength $ends]} {
            return other
        }
        set end   [lindex $ends 0]
        set pins  [[$end path] pins]
        set last  [lindex $pins 0]
        set names [lmap pin $pins {get_full_name $pin}]
        set first_data ""
        foreach pin [lreverse $pins] {
            if {![sta::is_clock $pin]} {
                set first_data $pin
                break
            }
        }
        set start_kind [expr {$first_data eq "" ? "cell" : [pin_kind $first_data]}]
        set end_kind   [pin_kind $last]
        set start_name [expr {$first_data eq "" ? "" : [get_full_name $first_data]}]
        set end_name   [get_full_name $last]

        if {$end_kind eq "scan" || [string match scan_out* $end_name] || [string match scan_in* $start_name]} {
            return scan
        }
        if {"macro" in [list $start_kind $end_kind]} {
            return macro
        }
        if {"port" in [list $start_kind $end_kind] || "partition" in [list $start_kind $end_kind]} {
            return port
        }

        # Launch clock pin: the register pin ahead of the first data pin; capture clock pin: the end of the
        # capture clock path
        set launch ""
        set previous ""
        foreach pin [lreverse $pins] {
            if {$pin eq $first_data} {
                set launch $previous
                break
            }
            set previous [get_full_name $pin]
        }
        set capture_path [$end target_clk_path]
        set capture [expr {$capture_path eq "NULL" ? "" : [get_full_name [lindex [$capture_path pins] 0]]}]
        if {[dict exists $domain_of $launch] && [dict exists $domain_of $capture] &&
            [dict get $domain_of $launch] ne [dict get $domain_of $capture]} {
            return crossing
        }
        return other
    }

    set causes {crossing macro scan port other}
    set labels {crossing "domain crossing" macro "macro pin" scan "scan" port "level or partition port" \
                other "other"}
    set count {}
    set area  {}
    foreach cause $causes {
        dict set count $cause 0
        dict set area  $cause 0.0
    }
    set head_cause {}
    dict for {name buffer_area} $hold_buffers {
        set head [chain_head $name $hold_buffers]
        if {![dict exists $head_cause $head]} {
            dict set head_cause $head [cause_of $head $domain_of]
        }
        set cause [dict get $head_cause $head]
        dict incr count $cause
        dict set area $cause [expr {[dict get $area $cause] + $buffer_area}]
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set total_area  [tcl::mathop::+ 0.0 {*}[dict values $area]]
    set total_count [dict size $hold_buffers]
    set share       [expr {100.0 * $total_area / $cell_area}]

    file mkdir $build_dir/reports
    set report [open $build_dir/reports/hold_buffers.rpt w]
    puts $report "Hold buffers of $level at $stage, parasitics $parasitics"
    puts $report [format "Standard-cell area %.2f um2 (fill, decap and tap cells excluded)" $cell_area]
    puts $report ""
    puts $report [format "%-26s %8s %12s %8s" Cause Buffers "Area um2" "Share %"]
    foreach cause $causes {
        puts $report [format "%-26s %8d %12.2f %8.2f" [dict get $labels $cause] [dict get $count $cause] \
                         [dict get $area $cause] [expr {100.0 * [dict get $area $cause] / $cell_area}]]
    }
    puts $report [format "%-26s %8d %12.2f %8.2f" total $total_count $total_area $share]
    puts $report [format "\nLimit %.1f %% of standard-cell area" $limit]
    close $report

    set figures [join [lmap cause $causes {format "%s %.2f" $cause [expr {100.0 * [dict get $area $cause] / $cell_area}]}] ", "]
    set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
    puts [format "%s hold_buffers %s %s: %.2f %% of standard-cell area (limit %.1f %%), %d buffers; %s" \
              $verdict $level $stage $share $limit $total_count $figures]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
} message]} {
    puts "FAIL hold_buffers $::env(LEVEL) $stage: $message"
    exit 1
}
