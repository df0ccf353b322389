# ============================================================================
# settings.tcl : cluster partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_sdc      constraints/pbuf_cluster.func.sdc
set shift_sdc       constraints/pbuf_cluster.shift.sdc
set macro_lefs      {}
set macro_libraries {}

# Ports asserted asynchronously, whose view arcs are recovery and removal checks
set asynchronous_ports {port_rst_n}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.58
set outline_aspect   1.5
set core_margin_rows 4
set pin_layer        M5
set pin_corner_gap   2.0
set tap_distance     25

# Die width and height fixed at RTL freeze (commit df782be), which the area goal of the limits holds
set frozen_outline   {90.72 60.48}

# Edge of each port, the first pattern that matches. The MAC side enters from the south: its clock, its reset and
# the egress port. egress_drop is a core_clk count for the register file, so it goes north with the other ports
# from the top.
set pin_sides {
    egress_drop north
    port_clk    south
    port_rst_n  south
    egress_*    south
    *           north
}

# The partition holds no macros
set macro_orientations {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain indexes of the scan_in and scan_out ports for each clock domain
set scan_chains {
    core_clk {0 1 2}
    port_clk {3}
}
set scan_enable_port scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.68

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers of one strong size keep the insertion well inside the specification's 350 ps. The skew bound is the
# port registers' 30 ps window around the mean arrival, which is tighter than the specification's 80 ps.
set clock_buffers   {BUFx12f_ASAP7_75t_L}
set clock_max_skew  30.0

# Once the constraints limit the clock path, the tree's leaves aim at four fifths of the sink slew instead of the
# libraries' own 37.5 ps. The sink slew keeps that aim: at 36 ps the hold buffers took 4.09% of the cell area,
# against 3.78% at 37.5 ps.
set clock_sink_slew [expr {37.5 / 0.8}]

# Delay of one clock buffer at the port_clk root, about 20 ps at the slow corner
set clock_balance_step 20.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup margin: the repair stops at this slack. The counter lookups of the fetch stage leave many paths within
# 25 ps of the clock after synthesis, and a margin of 10 ps left the routed partition at 14 ps. At 50 ps it keeps
# the setup slack of the release before the lookups, for no more cell area.
# Hold margin: 5 ps that flat timing with the top costs, and 5 ps for what extraction after routing takes from
# the estimates of the global routes
set setup_margin 50.0
set hold_margin  10.0
set hold_buffer  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing holds back for detailed routing
set route_adjustment 0.25

# Rows are filled with the kit's filler cells of every width and threshold, the decaps first
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
