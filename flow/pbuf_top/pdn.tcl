# ============================================================================
# pdn.tcl : top power grid, SRAM and partition connections
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M7 straps are the supply pins, where the chip's grid lands from M8
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7

# Cell rails and the stock M5/M6 mesh of the kit
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 feeds the partitions' M6 supply pins, and the via count there sets
# most of the top's drop, so its straps are wide and 5.4 um apart. They
# take a quarter of M7, which the top also needs for signals across the
# partitions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 break the cut spacing, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run along M4 under the core's M5 straps
set sram_masters      {}
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^u_cluster\d+$} [$inst getName]]} {
    lappend partition_masters $master
  } else {
    lappend sram_masters $master
  }
}
set sram_masters      [lsort -unique $sram_masters]
set partition_masters [lsort -unique $partition_masters]

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY MX R180} -halo {1.08 0.54 1.08 0.54} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# The partitions' grid ends in M6 supply pins, joined from the top's M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_masters \
  -orient {R0} -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
