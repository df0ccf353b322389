# ============================================================================
# floorplan.tcl : two-port pool top outline, macros, partitions and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}

set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros and partitions by name
# ----------------------------------------------------------------------------

set pool_macros    [dict create]
set return_macros  [dict create]
set pointer_macros [dict create]
set partitions     [dict create]

foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [regexp {u_pool_col(\d+)_bank(\d+)_half(\d+)} $name -> column bank half]} {
    dict set pool_macros $column $bank $half $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {u_return_sram(\d+)} $name -> word]} {
    dict set return_macros $word $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {u_(head|tail)_sram} $name -> list_end]} {
    dict set pointer_macros $list_end $inst
  } elseif {$master eq "pbuf_cluster" && [regexp {^u_cluster(\d+)$} $name -> cluster]} {
    dict set partitions $cluster $inst
  } else {
    error "floorplan: block instance $name ($master) has no place in the plan"
  }
}

set columns  [dict size $pool_macros]
set clusters [dict size $partitions]
if {$columns != 8 || [dict size $return_macros] != 9 || [dict size $pointer_macros] != 2 || $clusters != 8} {
  error "floorplan: expected 8 pool columns, 9 return SRAMs, 2 pointer SRAMs and 8 partitions"
}
dict for {column banks} $pool_macros {
  if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 2 || [dict size [dict get $banks 1]] != 2} {
    error "floorplan: pool column $column does not hold two banks of two halves"
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

lassign [master_size [dict get $pool_macros 0 0 0]]       pool_width      pool_height
lassign [master_size [dict get $return_macros 0]]         return_width    return_height
lassign [master_size [dict get $pointer_macros head]]     pointer_width   pointer_height
lassign [master_size [dict get $partitions 0]]            partition_width partition_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is the base top's, fixed at RTL freeze: 475.2 x 237.6 um, the
# core 2.16 um inside it
set die_width   [dbu 475.2]
set die_height  [dbu 237.6]
set core_margin [expr {8 * $row_height}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Channels between facing macros and between partitions are at most 44 rows
# (11.88 um), snapped down to the grid as in the base
set channel [expr {44 * $row_height}]

# Macro origins sit on rows and on M4 tracks (0.048 um), so on 2.16 um in y.
# Partition origins sit on sites and on M5 tracks, so on 0.432 um in x.
set macro_grid_y     [expr {8 * $row_height}]
set partition_grid_x [expr {8 * $site_width}]

# Partition rows, return SRAMs and pointer SRAMs stand where the base puts
# them. The base's pool columns, a fakeram_256x64 pair around a channel, set
# the return SRAMs' pitch of 45.36 um from the west strip and the span of
# each word's memory-return pins.
set south_row_y [expr {8 * $row_height}]
set north_row_y [expr {$south_row_y + [snap_down [expr {$partition_height + $channel}] $row_height]}]
set band_y      [expr {$north_row_y + [snap_up $partition_height $row_height]}]
set return_y    [snap_down [expr {$core_height - $return_height}] $macro_grid_y]
set pointer_y   [snap_down [expr {$return_y - $pointer_height}] $macro_grid_y]

set west_strip      [snap_down $channel $partition_grid_x]
set return_pitch    [dbu 45.36]
set return_offset   [dbu 8.316]
set column_span     [dbu 45.286]
set pointer_x       [expr {$west_strip + $columns * $return_pitch}]
set pointer_offset  [snap_down [expr {$pointer_width + $channel}] $site_width]
set partition_pitch [snap_down [expr {$partition_width + $channel}] $partition_grid_x]
set partition_east  [expr {$west_strip + 3 * $partition_pitch + $partition_width}]

# A pool column is two pairs of register files stacked two high, each pair
# facing across one channel. Under the return SRAMs the stack would leave
# 3.0 um between the pool and the partitions' north row for the band, which
# carries the rotator, the pool writer, the notice queues and the schedule
# distribution. Each stack stands east of its return SRAM instead, on the
# SRAM's pin side, and reaches up into the return SRAMs' strip. That leaves
# the band 108 rows, and the return SRAM a gap of 27 rows on its pin side for
# its pins' vias and the writer's holding register.
set pair_offset   [snap_down [expr {$pool_width + $channel}] $site_width]
set pair_width    [expr {$pair_offset + $pool_width}]
set stack_gap     [expr {27 * $row_height}]
set upper_pair_y  [snap_down [expr {$core_height - $pool_height}] $macro_grid_y]
set lower_pair_y  [snap_down [expr {$upper_pair_y - $pool_height}] $macro_grid_y]

# Between return SRAM 7 and the tag SRAM above the pointers there is no room
# for a pair and its gap, so the last column stands in the east strip, beside
# the allocator's edge of the core.
set last_column_x [snap_down [expr {$core_width - $pair_width - $macro_grid_y}] $site_width]

set band_height [expr {$lower_pair_y - $band_y}]
puts [format "floorplan: band of %.2f um (%d rows) between the pool and the partitions" \
  [microns $band_height] [expr {$band_height / $row_height}]]

for {set column 0} {$column < $columns - 1} {incr column} {
  set return_east [expr {$west_strip + $column * $return_pitch + $return_offset + $return_width}]
  set next_return [expr {$west_strip + ($column + 1) * $return_pitch + $return_offset}]
  set column_x($column) [snap_up [expr {$return_east + $stack_gap}] $site_width]
  if {$column_x($column) + $pair_width + 4 * $site_width > $next_return} {
    error "floorplan: pool column $column does not fit beside its return SRAM"
  }
}
set column_x([expr {$columns - 1}]) $last_column_x
if {$last_column_x < $pointer_x + $pointer_offset + $pointer_width + $channel} {
  error "floorplan: the last pool column overlaps the pointer SRAMs"
}
if {$partition_east + $channel > $core_width} {
  error "floorplan: the partitions exceed the outline"
}

initialize_floorplan \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_margin] [microns $core_margin] \
                   [microns [expr {$die_width - $core_margin}]] [microns [expr {$die_height - $core_margin}]]] \
  -site asap7sc7p5t

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height]]

# ----------------------------------------------------------------------------
# Macro and partition placement
# ----------------------------------------------------------------------------

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] \
    -location [list [microns [expr {$::core_margin + $x}]] [microns [expr {$::core_margin + $y}]]] \
    -orientation $orientation
}

# Pool columns: each bank is a pair, its two halves facing across the channel
# that holds their address, write data and half select. Bank 0 stands above
# bank 1, so the bank select and the column register sit at the band's edge
# below the column, and the return SRAM's read data reaches both pairs'
# write data from the gap beside them.
for {set column 0} {$column < $columns} {incr column} {
  set x $column_x($column)
  foreach bank {0 1} y [list $upper_pair_y $lower_pair_y] {
    place_fixed [dict get $pool_macros $column $bank 0] $x $y MY
    place_fixed [dict get $pool_macros $column $bank 1] [expr {$x + $pair_offset}] $y R0
  }
}

# Return SRAMs of the pool words in the base's places, pins east
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$west_strip + $column * $return_pitch + $return_offset}]
  place_fixed [dict get $return_macros $column] $x $return_y MY
}

# Pointer SRAMs face each other like a pool pair, the tag SRAM above them
place_fixed [dict get $pointer_macros head] $pointer_x $pointer_y MY
place_fixed [dict get $pointer_macros tail] [expr {$pointer_x + $pointer_offset}] $pointer_y R0
place_fixed [dict get $return_macros $columns] $pointer_x $return_y MY

# Partitions in two rows, u_cluster4 to u_cluster7 above u_cluster0 to u_cluster3
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set x [expr {$west_strip + ($cluster % 4) * $partition_pitch}]
  set y [expr {$cluster < 4 ? $south_row_y : $north_row_y}]
  place_fixed [dict get $partitions $cluster] $x $y R0
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop 1.08 um short of a macro's sides, room for the vias that take
# the macros' M4 pins down into the channel.
set tap_master TAPCELL_ASAP7_75t_R
tapcell \
  -distance       25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   1.08 \
  -halo_width_y   0.54

# ----------------------------------------------------------------------------
# Pool clock gates
# ----------------------------------------------------------------------------

# Each register file clock pin has a gate of its own, which stands at the end
# of the channel row beside the pin, so that its gated net is a few microns
# long. The rclk gate takes the row that holds the pins and the wclk gate the
# row below it. The gates are fixed here, so that placement and legalization
# keep them beside their pins.
# The channel row at height y whose span ends within 2 um of x
proc row_at {x y} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] - [dbu 2.0] <= $x && $x <= [$box xMax] + [dbu 2.0]} {
      lappend found $row
    }
  }
  return $found
}

# Free span of a row between the fixed cells at its two ends
proc free_span {row} {
  set box    [$row getBBox]
  set low    [$box xMin]
  set high   [$box xMax]
  set middle [$box xCenter]
  foreach inst $::fixed_cells {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin] ||
        [$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$inst_box xCenter] < $middle} {
      set low [expr {max($low, [$inst_box xMax])}]
    } else {
      set high [expr {min($high, [$inst_box xMin])}]
    }
  }
  return [list $low $high]
}

set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isFixed]} {
    lappend fixed_cells $inst
  }
}

set pool_gates 0
dict for {column banks} $pool_macros {
  dict for {bank halves} $banks {
    dict for {half macro} $halves {
      set clock_pins [lsort -decreasing -real -index 1 [lmap pin {rclk wclk} {
        set iterm [$macro findITerm $pin]
        list $iterm [[$iterm getBBox] yCenter]
      }]]
      set row_offset 0
      foreach entry $clock_pins {
        lassign $entry iterm pin_y
        set gate ""
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] getName] eq $pool_gate_cell && [[$load getMTerm] getName] eq "GCLK"} {
            set gate [$load getInst]
          }
        }
        if {$gate eq ""} {
          error "floorplan: no $pool_gate_cell drives [$macro getName]/[[$iterm getMTerm] getName]"
        }
        set pin_x [[$iterm getBBox] xCenter]
        set rows  [row_at $pin_x [expr {$pin_y - $row_offset * $row_height}]]
        if {[llength $rows] != 1} {
          error "floorplan: [llength $rows] channel rows beside [$macro getName]/[[$iterm getMTerm] getName]"
        }
        set row   [lindex $rows 0]
        lassign [free_span $row] low high
        set width [[$gate getMaster] getWidth]
        set x [expr {$pin_x < [[$row getBBox] xCenter] ? $low : $high - $width}]
        set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
        if {$x < $low || $x + $width > $high} {
          error "floorplan: no room for [$gate getName] in [$row getName]"
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $x [[$row getBBox] yMin]
        $gate setPlacementStatus FIRM
        lappend fixed_cells $gate
        incr row_offset
        incr pool_gates
      }
    }
  }
}
puts "floorplan: $pool_gates pool clock gates beside their register file pins"

# ----------------------------------------------------------------------------
# Channel tops
# ----------------------------------------------------------------------------

# Where a channel between two north partitions meets the band, the
# descriptor pass-through's first stage, the allocator's and the rotator's
# nets turn from the band into the channel. With cells packed there as
# elsewhere, the router found more nets than tracks at these corners (848
# violations left, 541 with the base's M5 pitch), and with the channel's top
# kept clear, 247 above the partitions' corners beside it. So cells take at
# most a quarter of the rows over the top 40 rows of each channel, and the
# placer keeps the first 20 rows of the band clear over the channel and 6 um
# of each partition beside it.
# The channel's blockage stops at the end caps of its rows, since a fixed
# cell under a partial blockage fails the placement check. The band's one is
# soft, because taps stand in those rows.
set corner_depth  [expr {40 * $row_height}]
set corner_height [expr {20 * $row_height}]
set corner_reach  [dbu 6.0]
for {set column 0} {$column < 3} {incr column} {
  set west_box [[dict get $partitions [expr {4 + $column}]] getBBox]
  set east_box [[dict get $partitions [expr {5 + $column}]] getBBox]
  set x_low    [$west_box xMax]
  set x_high   [$east_box xMin]
  set y_low    [expr {[$west_box yMax] - $corner_depth}]
  set y_high   [$west_box yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$inst isBlock] || [$box yMax] <= $y_low || [$box yMin] >= $y_high ||
        [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    if {[$box xCenter] < ($x_low + $x_high) / 2} {
      set x_low [$box xMax]
    } else {
      set x_high [$box xMin]
    }
  }
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setMaxDensity 25

  set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] - $corner_reach}] [$west_box yMax] \
    [expr {[$east_box xMin] + $corner_reach}] [expr {[$west_box yMax] + $corner_height}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Pins of one group keep their order inside an edge interval of die microns
set constrained_pins {}
proc pin_group {names edge from to} {
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "floorplan: no top port $name"
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to] -group -order
  lappend ::constrained_pins {*}$names
}

proc span {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}

set die_top    [microns $die_height]
set core_right [microns [expr {$die_width - $core_margin}]]
set band_low   [microns [expr {$core_margin + $band_y}]]
set band_high  [microns [expr {$core_margin + $lower_pair_y}]]
set strip_low  [microns [expr {$core_margin + $return_y}]]

# Memory return: each 64-bit word enters above its return SRAM, over the
# span of the base's pool column
for {set column 0} {$column < $columns} {incr column} {
  set from [expr {[lindex [span [dict get $return_macros $column]] 0] - [microns $return_offset]}]
  set to   [expr {$from + [microns $column_span]}]
  pin_group [bits mcr_data [expr {64 * $column}] [expr {64 * $column + 63}]] top $from $to
}
set tag_from  [lindex [span [dict get $return_macros $columns]] 0]
set allocator [microns [expr {$core_margin + $pointer_x + $pointer_offset + $pointer_width}]]
pin_group [list mcr_valid {*}[bits mcr_tag 0 31] mcr_credit] top $tag_from $allocator

# Fetch requests leave above the allocator
pin_group [list fetch_valid {*}[bits fetch_data 0 47]] top $allocator $core_right

# Core and memory-controller clocks and resets enter at the middle of the
# north edge, the shortest way to the middle of their trees.
set middle [expr {[lindex [span [dict get $return_macros [expr {$columns / 2}]]] 0] - [microns $return_offset]}]
pin_group {mc_clk mc_rst_n core_clk core_rst_n} top [expr {$middle - 4}] [expr {$middle + 4}]

# APB at the north-west corner
set apb_pins [list pclk presetn {*}[bits apb_addr 0 11] apb_sel apb_enable apb_write \
  {*}[bits apb_wdata 0 31] {*}[bits apb_strb 0 3] {*}[bits apb_prot 0 2] \
  {*}[bits apb_rdata 0 31] apb_ready apb_slverr]
pin_group $apb_pins left $strip_low $die_top

# Test and scan on the west edge beside the pool and the band
set scan_pins [list scan_clk test_mode scan_en {*}[bits scan_in 0 39] {*}[bits scan_out 0 39]]
pin_group $scan_pins left $band_low $strip_low

# Descriptor bus from west to east beside the upper half of the north
# partition row, where the base top's pins lie (104 to 135 um). Given the
# height of both rows, the pins took that of the channel between the rows,
# and the pass-through's repeaters filled the channel.
set desc_low [expr {$band_low - 34.0}]
pin_group [bits desc_in 0 319] left $desc_low $band_low
pin_group [bits desc_out 0 319] right $desc_low $band_low

# Schedule from the east into the band
set sched_pins {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lappend sched_pins "sched_valid\[$cluster\]" {*}[bits sched_entry [expr {16 * $cluster}] [expr {16 * $cluster + 15}]] "sched_credit\[$cluster\]"
}
pin_group $sched_pins right $band_low $band_high

# Egress: under each south partition, its own port on the west half and the
# port of the partition above it on the east half.
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set egress_pins [list "port_clk\[$cluster\]" "port_rst_n\[$cluster\]" "egress_valid\[$cluster\]" \
    {*}[bits egress_data [expr {64 * $cluster}] [expr {64 * $cluster + 63}]] \
    "egress_sop\[$cluster\]" "egress_eop\[$cluster\]" \
    {*}[bits egress_empty [expr {3 * $cluster}] [expr {3 * $cluster + 2}]] "egress_ready\[$cluster\]"]
  lassign [span [dict get $partitions [expr {$cluster % 4}]]] from to
  set middle [expr {($from + $to) / 2}]
  if {$cluster < 4} {
    pin_group $egress_pins bottom $from $middle
  } else {
    pin_group $egress_pins bottom $middle $to
  }
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $constrained_pins [$bterm getName]] < 0} {
    error "floorplan: top port [$bterm getName] has no side"
  }
}

place_pins -hor_layers M4 -ver_layers M5
