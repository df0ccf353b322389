# ============================================================================
# resolve_constraints.tcl : a mode's constraints with numeric port delays
# ============================================================================

# The constraints count each port budget from the clock arrival at one register, which the sign-off command's SDC
# procedure finds (at_mean_arrival). A timer without that procedure gets this copy instead: every delay with a
# reference pin becomes a number against the clock at the port, for one corner of the routed layout. Three sessions
# make it. The first writes the copy from the reference pin's arrival and keeps the slack of every port. The second
# reads the copy and moves each port's delay by what its slack lost, which is the clock reconvergence credit that
# the reference pin's shared tree gave its worst path. The third reads the result and must see the first one's slack
# at every port.
set corner  $::env(CORNER)
set mode    $::env(MODE)
set output  $::env(RESOLVED_SDC)
set step    [expr {[info exists ::env(RESOLVE_STEP)] ? $::env(RESOLVE_STEP) : "write"}]
set corners [list $corner]
source flow/scripts/load.tcl

# The sign-off command names its mode and corner to the constraints, which may read them
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $corner]
set ::env(SIGNOFF_ROLE)   $corner

set source_sdc [dict get [list func $design_sdc shift $shift_sdc] $mode]
set slack_file [file rootname $output].slacks

read_db $build_dir/7_final.odb
read_spef $build_dir/7_final_$corner.spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        foreach side {slack_max slack_min} {
            set value [get_property $port $side]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                dict set slacks $name $side $value
            }
        }
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Clock reconvergence credit, then the check
# ----------------------------------------------------------------------------

proc read_slacks {path} {
    set file [open $path]
    set slacks [read $file]
    close $file
    return $slacks
}

if {$step eq "adjust"} {
    read_constraints $output
    set_propagated_clock [all_clocks]
    set expected [read_slacks $slack_file]
    set actual [port_slacks]

    # A -max delay gains slack as it falls and a -min delay as it rises
    set pattern {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\] )(.*)\[get_ports \{([^\}]+)\}\]$}
    set lines {}
    set moved 0
    set largest 0.0
    set file [open $output]
    foreach line [split [read $file] \n] {
        if {[regexp $pattern $line -> command delay clock flags port]} {
            set side [expr {[string match "*-max *" $flags] ? "slack_max" : "slack_min"}]
            if {[dict exists $expected $port $side] && [dict exists $actual $port $side]} {
                set credit [expr {[dict get $expected $port $side] - [dict get $actual $port $side]}]
                if {$credit < -0.5} {
                    error "resolve: the copy gives $port [format %.2f [expr {-$credit}]] ps more slack ($side) than the source"
                }
                if {abs($credit) >= 0.005} {
                    set delay [expr {$side eq "slack_max" ? $delay - $credit : $delay + $credit}]
                    set line "$command [format %.4f $delay] $clock$flags\[get_ports \{$port\}\]"
                    incr moved
                    set largest [expr {max($largest, $credit)}]
                }
            }
        }
        lappend lines $line
        if {[string match "# Written by*" $line]} {
            lappend lines "@credit@"
        }
    }
    close $file
    set note [format "# %d delays also hold the clock reconvergence credit of their worst path, up to %.2f ps." \
                  $moved $largest]
    set file [open $output w]
    puts -nonewline $file [string map [list @credit@ $note] [join $lines \n]]
    close $file
    puts "resolve: $output adjusted, $moved delays moved by up to [format %.2f $largest] ps"
    exit 0
}

if {$step eq "check"} {
    read_constraints $output
    set_propagated_clock [all_clocks]
    set expected [read_slacks $slack_file]
    set actual [port_slacks]

    set worst 0.0
    set worst_port ""
    set missing {}
    dict for {port sides} $expected {
        dict for {side value} $sides {
            if {![dict exists $actual $port $side]} {
                lappend missing "$port $side"
                continue
            }
            set difference [expr {abs([dict get $actual $port $side] - $value)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$port $side"
            }
        }
    }
    set verdict [expr {$worst <= 0.5 && ![llength $missing] ? "PASS" : "FAIL"}]
    puts [format "%s resolved_constraints %s %s %s: %d ports, largest slack difference %.2f ps%s%s" $verdict \
              $level $mode $corner [dict size $expected] $worst \
              [expr {$worst_port ne "" ? " at $worst_port" : ""}] \
              [expr {[llength $missing] ? ", unconstrained in the copy: [lrange $missing 0 4]" : ""}]]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Constraints as the sign-off command reads them
# ----------------------------------------------------------------------------

read_constraints $source_sdc
set_propagated_clock [all_clocks]

set file [open $slack_file w]
puts $file [port_slacks]
close $file

set written [file rootname $output].written.sdc
write_sdc -no_timestamp $written

# ----------------------------------------------------------------------------
# Reference arrivals as numbers
# ----------------------------------------------------------------------------

# The timer treats the reference pin's clock path as the launch path of an input and as the capture path of an
# output. An input's -max delay and an output's -min delay therefore count from its late arrival, and the other
# two from its early one. An input delay adds that arrival, and an output delay, which counts back from the
# capturing edge, subtracts it.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "resolve: no rising arrival of $clock at $pin"
    }
    list $early $late
}

set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set lines {}
set file [open $written]
foreach line [split [read $file] \n] {
    if {![regexp $pattern $line -> command delay clock middle pin rest]} {
        if {[string match *-reference_pin* $line]} {
            error "resolve: cannot read the line '$line'"
        }
        lappend lines $line
        continue
    }
    if {![dict exists $arrivals $clock $pin]} {
        dict set arrivals $clock $pin [clock_arrival $pin $clock]
    }
    lassign [dict get $arrivals $clock $pin] early late
    set input [expr {$command eq "set_input_delay"}]
    if {[string match "*-max *" $middle] && ![string match "*-min *" $middle]} {
        set reference [expr {$input ? $late : $early}]
    } elseif {[string match "*-min *" $middle] && ![string match "*-max *" $middle]} {
        set reference [expr {$input ? $early : $late}]
    } else {
        error "resolve: the line '$line' names neither -max nor -min alone"
    }
    set sign [expr {$input ? 1 : -1}]
    set value [format %.4f [expr {$delay + $sign * $reference}]]
    lappend lines "$command $value -clock \[get_clocks \{$clock\}\] $middle$rest"
}
close $file

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

set file [open $output w]
puts $file "# $level, mode $mode, corner $corner: constraints for a timer without the sign-off command"
puts $file "# Written by flow/scripts/resolve_constraints.tcl from $source_sdc and the routed layout."
puts $file "# Port delays count from the clock at the port. Each one that the source counts from a register's"
puts $file "# clock arrival holds that arrival at this corner: the late one for an input's -max and an output's -min"
puts $file "# delay, the early one for the other two. Register clock pins and their early and late arrivals (ps):"
dict for {clock pins} $arrivals {
    dict for {pin times} $pins {
        puts $file [format "#   %-14s %-60s %9.2f %9.2f" $clock $pin {*}$times]
    }
}
if {![dict size $arrivals]} {
    puts $file "#   none"
}
puts $file [join $lines \n]
close $file
file delete $written
puts "resolve: $output written, [dict size $arrivals] clocks with reference arrivals"
