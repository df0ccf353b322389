# ============================================================================
# regions.tcl : placement regions of the descriptor pass-through
# ============================================================================

# The descriptor bus crosses the die in exactly two register stages, with 440 ps outside on each side. Left to
# wire length, the placer strings both stages anywhere along the channel between the partition rows. The first
# stage is held in the channel after the first partition column and the second in the strip east of the last,
# so the ports' paths stay short and the stage to stage path, which has the whole period, spans most of the die.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Edges of the partition columns, west to east, and the top of the partition rows
set columns {}
set partition_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbuf_cluster"} {
        continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    set partition_top [expr {max($partition_top, [$box yMax])}]
}
set column_west [lsort -integer [dict keys $columns]]
if {[llength $column_west] < 2} {
    error "regions: expected two partition columns or more"
}

# A gap of four sites from the partitions leaves room for the halo rows
set gap [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

# A region east of the column west_column, up to the next column or the core's edge
proc column_region {name west_column pattern} {
    set block  [ord::get_db_block]
    set x_low  [expr {[dict get $::columns [lindex $::column_west $west_column]] + $::gap}]
    set x_high [expr {[[$block getCoreArea] xMax]}]
    if {$west_column + 1 < [llength $::column_west]} {
        set x_high [expr {[lindex $::column_west [expr {$west_column + 1}]] - $::gap}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low [[$block getCoreArea] yMin] $x_high $::partition_top
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "regions: no instance matches $pattern"
    }
    puts "regions: $name holds $members instances"
}

column_region desc_first  0                                    {u_desc_pipe.stage1_q*}
column_region desc_second [expr {[llength $column_west] - 1}] {u_desc_pipe.stage2_q*}

