# ============================================================================
# settings.tcl : two-port pool top level layout settings
# ============================================================================

# The base top's settings hold, stage by stage, except where set below
source flow/pbuf_top/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The level keeps the base top's module name, so that the same testbench runs on it
set design_module pbuf_top

set design_sdc constraints/pbuf_top_2p.func.sdc
set shift_sdc  constraints/pbuf_top_2p.shift.sdc

# The pool's 256x64 single-port SRAMs give way to 128x64 two-port register files
set sram_masters {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs   [lmap master $sram_masters {string cat $::env(PLATFORM_DIR)/lef/$master.lef}]
lappend macro_lefs $partition_views/pbuf_cluster.lef

set macro_libraries [lmap master $sram_masters {string cat $::env(PLATFORM_DIR)/lib/NLDM/$master.lib}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The write masks of the pool are tied high. Repair gives every tied macro pin a tie cell of its own, which
# made 2,048 tie cells for the masks. Runs of this many adjacent mask pins (4.5 um of the pin edge) share one.
set place_ties       flow/pbuf_top_2p/ties.tcl
set tie_share_fanout 32

# ----------------------------------------------------------------------------
# Pool clock gates
# ----------------------------------------------------------------------------

# Each pool register file clock pin is gated by one of these, beside the pin
set pool_gate_cell ICGx8DC_ASAP7_75t_L

# The gates' clock pins leave the tree's nets before the tree is built. Each pool column then gets a clock
# buffer amid its gates, fed from an upper tree net that carries fewer than this many branches already, and the
# nets that promise the lead best are tried.
set gated_sram_detach   flow/pbuf_top_2p/pool_clocks_off.tcl
set gated_sram_branches flow/pbuf_top_2p/pool_clock_tree.tcl
set pool_branch_taps    3
set pool_tried_nets     30

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The level's routed clock wires meet the clock-path limit (82.0 ps at worst in run R26), so it keeps its
# routed repair as it was and takes no repeaters on long clock wires
unset clock_wire_length clock_wire_target
