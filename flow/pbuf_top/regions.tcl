# ============================================================================
# regions.tcl : placement regions of the descriptor pass-through
# ============================================================================

# The descriptor bus crosses the die in exactly two register stages, with 440 ps outside on each side. Left to
# wire length, the placer strings both stages anywhere along the channel between the partition rows. The first
# stage is held in the channel after the first partition column and the second in the strip east of the last,
# so the ports' paths stay short and the stage to stage path, which has the whole period, spans most of the die.
# Its ports stand at the height of the north partitions, and the stage to stage wires cross the die either in the
# channel between the partition rows or in the band above them. With every bit beside the channel, the router
# found more nets than tracks there, and with every bit in the band the allocator's paths lost their setup. So
# the lower half of the bits is held in the lower half of the north partitions' height and the upper half of
# the bits in the upper half.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Edges of the partition columns, west to east, and the top and the north row's bottom
set columns {}
set partition_top [$core yMin]
set north_bottom  [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbuf_cluster"} {
        continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    set north_bottom  [expr {max($north_bottom, [$box yMin])}]
}
set column_west [lsort -integer [dict keys $columns]]
if {[llength $column_west] < 2} {
    error "regions: expected two partition columns or more"
}

# A gap of four sites from the partitions leaves room for the halo rows
set gap [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

# A region east of the column west_column, up to the next column or the core's edge, between y_low and y_high,
# for the bits first to last of one stage
proc column_region {name west_column y_low y_high stage first last} {
    set block  [ord::get_db_block]
    set x_low  [expr {[dict get $::columns [lindex $::column_west $west_column]] + $::gap}]
    set x_high [expr {[[$block getCoreArea] xMax]}]
    if {$west_column + 1 < [llength $::column_west]} {
        set x_high [expr {[lindex $::column_west [expr {$west_column + 1}]] - $::gap}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[string match "u_desc_pipe.${stage}_q*" $inst_name] && [regexp {\[([0-9]+)\\?\]} $inst_name -> bit]
            && $bit >= $first && $bit <= $last} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != $last - $first + 1} {
        error "regions: $name holds $members instances, not [expr {$last - $first + 1}]"
    }
    puts "regions: $name holds $members instances"
}

set last_column [expr {[llength $column_west] - 1}]
set middle      [expr {($north_bottom + $partition_top) / 2}]
column_region desc_first_low   0            $north_bottom $middle        stage1   0 159
column_region desc_first_high  0            $middle       $partition_top stage1 160 319
column_region desc_second_low  $last_column $north_bottom $middle        stage2   0 159
column_region desc_second_high $last_column $middle       $partition_top stage2 160 319
