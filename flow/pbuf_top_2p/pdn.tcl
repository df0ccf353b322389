# ============================================================================
# pdn.tcl : two-port pool top power grid, SRAM and partition connections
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

# The M7 straps are the supply pins, as in the base top
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7

# Cell rails and the kit's M5/M6 mesh. The rail segments at the tops of the
# channels between the north partitions are cut to 9.5 um by the partitions'
# halos. The M5 offset puts two straps of each supply across every one of
# them, where the base's offset put one: the channels lie 19 strap pitches
# apart, so one offset serves all three.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.740
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 feeds the partitions' M6 supply pins as in the base top
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 break the cut spacing, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' and register files' supply pins run along M4. Each pool
# register file draws about as much as a 256x64 SRAM on less than half its
# width, so the macros get M5 straps of their own at half the core's pitch,
# joined to M6. With no halo above and below, the rails beside the macros keep
# their vias to the core's straps.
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
  -orient {R0 MY MX R180} -halo {1.08 0 1.08 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# The partitions' grid ends in M6 supply pins, joined from the top's M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_masters \
  -orient {R0} -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
