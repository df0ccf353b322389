# ============================================================================
# floorplan.tcl : cluster outline, pins and taps
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDefUnits]
set site_name  asap7sc7p5t
foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Cell area of the scan netlist
# ----------------------------------------------------------------------------

# The outline holds the netlist as it stands after the scan swap, so each plain flop counts at its scan twin's area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt_tag]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt_tag]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 3:2 and the core keeps a margin m of rows on every side for endcaps and pins. With die height H and
# aspect a, the core area (a H - 2 m) (H - 2 m) equals the cell area over the utilization, which gives H below.
set core_margin [expr {$core_margin_rows * $row_height}]
set core_area   [expr {$cell_area / $core_utilization}]
set a           $outline_aspect
set m           $core_margin
set die_height  [expr {($m * ($a + 1) + sqrt($m * $m * ($a + 1) * ($a + 1) - $a * (4 * $m * $m - $core_area))) / $a}]

# Core height is an even number of rows, so that the rails start and end on the same supply. Die width snaps to
# sites and to M5 pin tracks together (0.432 um).
set rail_pitch  [expr {2 * $row_height}]
set core_height [expr {ceil(($die_height - 2 * $core_margin) / $rail_pitch) * $rail_pitch}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set width_grid  [expr {8 * $site_width}]
set die_width   [expr {round($outline_aspect * $die_height / $width_grid) * $width_grid}]

# The outline frozen at RTL freeze stands once it is set, whatever the netlist's area since
if {[info exists frozen_outline]} {
    lassign $frozen_outline die_width die_height
    set core_height [expr {$die_height - 2 * $core_margin}]
}
set core_width  [expr {$die_width - 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $die_width $die_height $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set edge_names {north {} south {}}
foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            dict lappend edge_names $edge $name
            break
        }
    }
}
set north_names [dict get $edge_names north]
set south_names [dict get $edge_names south]
set middle      [expr {$die_width / 2}]

# Clock pins sit at the middle of their edge, nearest the root of each tree
set_io_pin_constraint -pin_names core_clk -region [format "top:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names port_clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]

set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $north_names core_clk] -region top:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south_names port_clk] -region bottom:*

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_corner_gap
