# ============================================================================
# settings.tcl : top level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_sdc constraints/pbuf_top.func.sdc
set shift_sdc  constraints/pbuf_top.shift.sdc

# Ports asserted asynchronously, whose view arcs are recovery and removal checks
set asynchronous_ports {core_rst_n mc_rst_n presetn port_rst_n*}

# The partition's abstract and timing views come from PARTITION_VIEWS when it is set. Otherwise the partition's
# hand-off views are taken once they exist, and the early views of its placed database until then.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
} elseif {[file exists build/pbuf_cluster/pbuf_cluster.lef] && [file exists build/pbuf_cluster/pbuf_cluster_slow.lib]} {
    set partition_views build/pbuf_cluster
} else {
    set partition_views build/pbuf_top_views
}

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs   [lmap master $sram_masters {string cat $::env(PLATFORM_DIR)/lef/$master.lef}]
lappend macro_lefs $partition_views/pbuf_cluster.lef

# The SRAMs have one view for every corner, and the partition one view a corner
set macro_libraries [lmap master $sram_masters {string cat $::env(PLATFORM_DIR)/lib/NLDM/$master.lib}]
set block_libraries {}
foreach view_corner {slow typical fast} {
    dict set block_libraries $view_corner $partition_views/pbuf_cluster_$view_corner.lib
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain indexes of the top's own chains for each clock domain. The partitions' chains 8 to 39 run from the
# scan ports straight through the partitions and hold no top flops.
set scan_chains {
    core_clk {0 1 2 3 4 5}
    mc_clk   {6}
    pclk     {7}
}
set scan_enable_port scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set place_regions      flow/pbuf_top/regions.tcl
set place_setup_margin 10.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers of one strong size, as in the partition. The skew bound covers the port registers' 30 ps window
# around the mean arrival. A balance step of one buffer sets how closely each domain follows the core tree in
# shift.
set clock_buffers      {BUFx12f_ASAP7_75t_L}
set clock_max_skew     30.0
set clock_balance_step 25.0

# Once the constraints limit the clock path, the tree's leaves aim at four fifths of the sink slew instead of the
# libraries' own 33.1 ps, and the sink slew keeps that aim. At 60 ps the aim of 48 ps left register clock pins at
# 70 ps at TT, over the 60 ps that sign-off allows them.
set clock_sink_slew [expr {33.1 / 0.8}]

# The SRAMs' typical-only view keeps its 50 ps hold at the fast corner, so their clock pins run ahead of the
# registers that drive them there, where that hold binds, paid for from the input setup slack. Each pin's buffer
# stands beside it, fed from an earlier net of the tree through one repeater for each reach of wire, in microns.
# Small delay cells ahead of that buffer and a smaller buffer at the pin trim the lead to within the tolerance.
set sram_clock_lead      40.0
set sram_clock_reach     60.0
set sram_clock_trim_cell BUFx2_ASAP7_75t_L
set sram_clock_tolerance 5.0

# The mc_clk tree is small: its registers arrive about two buffers after its first one, and the write clocks of
# six return SRAMs, one to three repeaters away, led them by -8 to 24 ps at the fast corner. Delay stages below
# that first buffer take its registers later, and the SRAM branches tap ahead of them.
set sram_clock_root_stages {mc_clk 3}

# Smaller buffers at the pin, tried after the delay cells
set sram_clock_pin_sizes {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# In shift a partition's port_clk pin follows its core_clk pin by the target, and the partition's shift
# constraints allow the offsets from the least to the most. The late port branch and the early mc_clk branch
# meet the top's egress outputs and memory-return inputs, whose hold in shift counts from the core tree's mean
# with its early and late edges, without delay on their functional paths. The mc_clk branch leads by 20 ps: at
# 40 ps the memory-return inputs kept 57 ps of shift hold slack at FF, while the credit output, whose hold the
# project's flat timing counts from the mean of every register, the partitions' too, fell 0.8 ps short there.
set partition_port_shift_least  20.0
set partition_port_shift_target 55.0
set partition_port_shift_most   80.0
set mc_clk_shift_lead           20.0

# Routes move the shift branches, so the port_clk pins are placed again on the global routes
set groute_balance flow/pbuf_top/shift_balance.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair after the trees judges the wires by estimates that foretell sign-off's extraction. The platform's own
# values read the global routes of the top's long clock wires up to 40% slower than extraction, so that a port
# register on a far branch seemed to need tens of picoseconds more hold delay than sign-off finds.
set estimates_from_extraction 1

# The port budgets' registers are chosen on the stage's wires. Chosen on the bare netlist, the register of the
# descriptor inputs arrived 8.9 ps earlier at SS than the one chosen on the extracted layout, so that the flow
# read those inputs' setup 8.9 ps better, and their hold worse, than sign-off.
set budgets_on_parasitics 1

# The setup margin: repair stops at this slack. At 10 ps the routed top kept paths that sign-off read 26 to
# 36 ps clear at the slow corner (a scan input to the far partition in the functional mode, the memory return's
# credit output), against the 51 ps of release 1.1.
# The hold margin covers what extraction after routing takes from the estimates. The top's paths hold no
# partition's inner paths, which keep their own margin, and most of its hold ends are scan hops, so a smaller
# margin keeps one buffer off each of them.
set setup_margin 50.0
set hold_margin  5.0
set hold_buffer  BUFx2_ASAP7_75t_R

# Hold repair keeps the setup margin. Without it, hold delay that the estimates asked for took the setup slack of
# descriptor inputs down to zero, which routed repair could not win back: desc_in[100] kept four hold cells and
# read +37.9 ps at SS and +114 ps of hold at FF in sign-off.
set hold_setup_margin $setup_margin

# scan_en and test_mode fan out across the die to every partition and clock mux. Their ports get a buffer of
# their own, and every repair takes their trees too: a small inverter that setup repair left on them drove
# 100 um with 520 ps of slew.
set case_port_buffers {scan_en test_mode}
set case_port_buffer  BUFx4_ASAP7_75t_R
set repair_case_ports 1

# Repair on the global routes keeps 20% of each slew limit in hand, and routed repair 10%: a net that an INVx1
# drives 75 um down a channel read 311.6 ps in the flow's final timing and 330.4 ps in sign-off's, over the
# library's 320 ps, and with 10% kept on the global routes another net grew to 305.9 ps in the flow's timing
# and 325.7 ps in sign-off's after routing
set design_slew_margin 20.0
set eco_slew_margin    10.0

# A routed clock wire of 150 um or more whose load reads over nine tenths of the 100 ps clock-path limit at
# the slow corner gets a repeater at the middle of its routed path, before the routed repair
set clock_wire_length 150.0
set clock_wire_target 90.0

# Their values in each mode, as the constraints set them
set case_port_values {
    func  {test_mode 0 scan_en 0}
    shift {test_mode 1}
}

# Routed repair keeps the setup margin of the earlier stages, and aims above zero for hold, since sign-off's
# extraction read a shift hold path at the slow corner 15 ps worse than the flow's
set eco_setup_margin 50.0
set eco_hold_margin  5.0

# Sign-off's timer reads the hold of the core-domain inputs in shift worse than the flow's final timing on the
# same layout: up to 22 ps with the platform's estimates (desc_in[66], -17 ps at SS), and up to 11.4 ps once
# repair ran on estimates from the extraction rules (desc_in[284] at FF). The flow holds them 15 ps longer.
set shift_input_allowance {{desc_in* sched_valid* sched_entry*} 15.0}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing holds back for detailed routing
set route_adjustment 0.25

# Rows are filled with the kit's filler cells of every width and threshold, the decaps first
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
