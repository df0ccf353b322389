# ============================================================================
# view_arcs.tcl : top view arcs against flat timing at the interfaces
# ============================================================================

# Measures the arcs of the top's interface pins in one of two sessions at one corner: the flat netlist with every
# partition copy and its parasitics (SIDE=flat), or the top's timing view alone in a shell (SIDE=view). Both read
# the same constraints: ideal clocks at the ports, clocks propagated, no derate, no uncertainty, a 2 fF load and
# zero delays at the ports, so that a port's slack gives its arc directly. The view session also writes the
# comparison with the flat session's figures.
set side    $::env(SIDE)
set corner  $::env(CORNER)
set out_dir $::env(ARC_DIR)
set level   pbuf_top
set corners [list $corner]
set corner_process {slow SS typical TT fast FF}

proc require_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set process [dict get $corner_process $corner]
foreach vt {RVT LVT SLVT} {
    foreach file [list SEQ_${vt}_${process}_nldm_220123.lib INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty [require_file $nldm/asap7sc7p5t_$file]
    }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty [require_file $nldm/$master.lib]
}

set top_netlist [require_file build/pbuf_top/7_final.v]
if {$side eq "flat"} {
    read_verilog [require_file build/pbuf_cluster/7_final.v]
    read_verilog $top_netlist
    link_design pbuf_top
    read_spef [require_file build/pbuf_top/7_final_$corner.spef]
    set text [read [open $top_netlist]]
    foreach {match copy} [regexp -all -inline -line {^\s*pbuf_cluster\s+(\S+)\s*\(} $text] {
        read_spef -path $copy [require_file build/pbuf_cluster/7_final_$corner.spef]
    }
} else {
    # A shell with the top's ports around one instance of the view
    read_liberty [require_file build/pbuf_top/pbuf_top_$corner.lib]
    set text [read [open $top_netlist]]
    regexp {module pbuf_top\s*\(([^;]*)\);} $text -> port_list
    set ports [lmap port [split $port_list ,] {string trim $port}]
    set shell [file join $out_dir view_shell.v]
    set file [open $shell w]
    puts $file "module view_shell ([join $ports {, }]);"
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $text] {
        puts $file "  $direction $range$name;"
    }
    puts $file "  pbuf_top u_view ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design view_shell
}

# ----------------------------------------------------------------------------
# Constraints of the measurement
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name mc_clk   -period 1000.0 [get_ports mc_clk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]
for {set cluster 0} {$cluster < 8} {incr cluster} {
    create_clock -name port_clk$cluster -period 1176.0 [get_ports "port_clk\[$cluster\]"]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 2.0 [all_outputs]

# DERATE=1 gives the flat session the constraints' 5% on-chip variation, to show what the view's checks hold
if {[info exists ::env(DERATE)] && $::env(DERATE)} {
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
    set label ${side}_derated
}

# Interface, clock, direction and ports of each group
set groups {}
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set names [list "egress_valid\[$cluster\]" "egress_sop\[$cluster\]" "egress_eop\[$cluster\]"]
    for {set bit [expr {64 * $cluster}]} {$bit < 64 * $cluster + 64} {incr bit} {
        lappend names "egress_data\[$bit\]"
    }
    for {set bit [expr {3 * $cluster}]} {$bit < 3 * $cluster + 3} {incr bit} {
        lappend names "egress_empty\[$bit\]"
    }
    lappend groups egress port_clk$cluster output $names
    lappend groups egress port_clk$cluster input [list "egress_ready\[$cluster\]"]
}
lappend groups fetch core_clk output {fetch_valid fetch_data*}
lappend groups return mc_clk input {mcr_valid mcr_data* mcr_tag*}
lappend groups return mc_clk output {mcr_credit}
lappend groups schedule core_clk input {sched_valid* sched_entry*}
lappend groups schedule core_clk output {sched_credit*}

foreach {interface clock direction names} $groups {
    set ports [get_ports $names]
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock $ports
    } else {
        set_output_delay 0.0 -clock $clock $ports
    }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Inputs: setup is the period less the setup slack, hold the negated hold slack. Outputs: the latest
# clock-to-output is the period less the setup slack, the earliest is the hold slack.
set arcs {}
foreach {interface clock direction names} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $names] {
        set max [get_property $port slack_max]
        set min [get_property $port slack_min]
        if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20 || abs($min) > 1e20} {
            error "$side: [get_full_name $port] has no constrained path"
        }
        if {$direction eq "input"} {
            set first  [list setup [expr {$period - $max}]]
            set second [list hold [expr {-$min}]]
        } else {
            set first  [list "clock to output, latest" [expr {$period - $max}]]
            set second [list "clock to output, earliest" $min]
        }
        foreach pair [list $first $second] {
            lassign $pair arc value
            dict set arcs [list $interface $arc] [get_full_name $port] $value
        }
    }
}

file mkdir $out_dir
if {![info exists label]} {
    set label $side
}
set file [open $out_dir/arcs_${label}_$corner.txt w]
puts $file $arcs
close $file
puts "view_arcs: $label $corner, [dict size $arcs] groups written"

if {$side eq "flat"} {
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Against the flat session, and against the flat session with on-chip variation where it was run
set references {}
foreach name {flat flat_derated} {
    set path $out_dir/arcs_${name}_$corner.txt
    if {$name eq "flat"} {
        require_file $path
    }
    if {[file readable $path]} {
        set file [open $path]
        lappend references $name [read $file]
        close $file
    }
}

set report [open $out_dir/compare_$corner.rpt w]
puts $report "Top view arcs against flat timing, corner $corner, in ps: the worst bit of each group, and the largest"
puts $report "difference of any bit (view - flat). Flat OCV is flat timing with the constraints' 5% derate."
puts $report ""
set header [format "%-9s %-27s %8s" Interface Arc View]
foreach {name data} $references {
    set title [dict get {flat Flat flat_derated "Flat OCV"} $name]
    append header [format " %9s %10s %-18s" $title Difference At]
}
puts $report $header
dict for {key ports} $arcs {
    lassign $key interface arc
    # The earliest clock-to-output binds as its least value, every other arc as its largest
    set pick [expr {$arc eq "clock to output, earliest" ? "min" : "max"}]
    set line [format "%-9s %-27s %8.1f" $interface $arc [tcl::mathfunc::$pick {*}[dict values $ports]]]
    foreach {name data} $references {
        set worst {}
        set largest {}
        dict for {port value} $ports {
            if {![dict exists $data $key $port]} {
                error "compare: no $name figure for $port ($arc)"
            }
            set other [dict get $data $key $port]
            set worst [expr {$worst eq "" ? $other : [tcl::mathfunc::$pick $worst $other]}]
            set difference [expr {$value - $other}]
            if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
                set largest [list $difference $port]
            }
        }
        append line [format " %9.1f %10.1f %-18s" $worst {*}$largest]
    }
    puts $report $line
}
close $report
puts "view_arcs: comparison in $out_dir/compare_$corner.rpt"
