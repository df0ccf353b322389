# ============================================================================
# pbuf_top_2p.func.sdc : two-port pool top level, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period  1000.0 [get_ports core_clk]
create_clock -name mc_clk   -period  1000.0 [get_ports mc_clk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]
for {set cluster 0} {$cluster < 8} {incr cluster} {
    create_clock -name port_clk$cluster -period 1176.0 [get_ports "port_clk\[$cluster\]"]
}

set_clock_uncertainty -setup  30.0 [get_clocks {core_clk mc_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -setup  35.3 [get_clocks port_clk*]
set_clock_uncertainty -hold   10.0 [all_clocks]

# Clock path transition limit of the specification, at every pin of the clock network
set_max_transition -clock_path 100.0 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux selects its functional clock
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Egress, south, port_clk0 to port_clk7
# ----------------------------------------------------------------------------

# The egress budgets count from the port registers' mean clock arrival, and at this level those registers sit
# inside the partitions, behind each partition's port_clk pin by the partition's own insertion delay (182.7 ps at
# SS, 136.2 at TT, 110.5 at FF in the partition's own run). All four budgets count from the partition's port_clk
# pin: the timer keeps one reference pin for a port's delays on one clock edge, the last one given, so the input
# and output budgets of a port each name the same pin. The input setup and output hold budgets add the insertion
# and so count from the registers; the input hold and output setup budgets leave it out and stay stricter than
# the requirement by the insertion. Sign-off times one corner a session and names its role; a session with
# several corners takes the slow insertion for the input setup budget and the fast one for the output hold
# budget.
set port_insertion {slow 182.7 typical 136.2 fast 110.5}
set partition_macro [llength [get_lib_cells -quiet */pbuf_cluster]]
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set late_insertion  [dict get $port_insertion $::env(SIGNOFF_ROLE)]
    set early_insertion $late_insertion
} else {
    set late_insertion  [dict get $port_insertion slow]
    set early_insertion [dict get $port_insertion fast]
}

for {set cluster 0} {$cluster < 8} {incr cluster} {
    set port_outside [at_mean_arrival port_clk$cluster]
    set register_outside $port_outside
    set late  0.0
    set early 0.0
    if {$partition_macro} {
        set register_outside [list -clock port_clk$cluster -reference_pin [get_pins u_cluster$cluster/port_clk]]
        set late  $late_insertion
        set early $early_insertion
    }
    set low  [expr {64 * $cluster}]
    set high [expr {64 * $cluster + 63}]

    set egress_in [get_ports "egress_ready\[$cluster\]"]
    set_input_delay  {*}$register_outside -max [expr {470.0 + $late}] $egress_in
    set_input_delay  {*}$register_outside -min 20.0 -add_delay $egress_in

    set egress_names [list "egress_valid\[$cluster\]" "egress_sop\[$cluster\]" "egress_eop\[$cluster\]"]
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend egress_names "egress_data\[$bit\]"
    }
    for {set bit [expr {3 * $cluster}]} {$bit < 3 * $cluster + 3} {incr bit} {
        lappend egress_names "egress_empty\[$bit\]"
    }
    set egress_out [get_ports $egress_names]
    set_output_delay {*}$register_outside -max 550.0 $egress_out
    set_output_delay {*}$register_outside -min [expr {-30.0 - $early}] -add_delay $egress_out
}

# ----------------------------------------------------------------------------
# Memory return, north, mc_clk
# ----------------------------------------------------------------------------

set mc_outside [at_mean_arrival mc_clk]

set return_in [get_ports {mcr_valid mcr_data* mcr_tag*}]
set_input_delay  {*}$mc_outside -max 500.0 $return_in
set_input_delay  {*}$mc_outside -min  20.0 $return_in

set return_out [get_ports mcr_credit]
set_output_delay {*}$mc_outside -max 500.0 $return_out
set_output_delay {*}$mc_outside -min -30.0 $return_out

# ----------------------------------------------------------------------------
# Fetch, schedule and descriptor, core_clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set fetch_out [get_ports {fetch_valid fetch_data*}]
set_output_delay {*}$core_outside -max 450.0 $fetch_out
set_output_delay {*}$core_outside -min -30.0 $fetch_out

set sched_in [get_ports {sched_valid* sched_entry*}]
set_input_delay  {*}$core_outside -max 400.0 $sched_in
set_input_delay  {*}$core_outside -min  20.0 $sched_in

set sched_out [get_ports sched_credit*]
set_output_delay {*}$core_outside -max 400.0 $sched_out
set_output_delay {*}$core_outside -min -30.0 $sched_out

set desc_in [get_ports desc_in*]
set_input_delay  {*}$core_outside -max 440.0 $desc_in
set_input_delay  {*}$core_outside -min  20.0 $desc_in

set desc_out [get_ports desc_out*]
set_output_delay {*}$core_outside -max 440.0 $desc_out
set_output_delay {*}$core_outside -min -30.0 $desc_out

# ----------------------------------------------------------------------------
# APB, north-west, pclk
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

set apb_in [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_strb* apb_prot*}]
set_input_delay  {*}$apb_outside -max 5000.0 $apb_in
set_input_delay  {*}$apb_outside -min   20.0 $apb_in

set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 5000.0 $apb_out
set_output_delay {*}$apb_outside -min  -30.0 $apb_out

# ----------------------------------------------------------------------------
# Scan ports on their chains' clocks
# ----------------------------------------------------------------------------

# Chains 0 to 5 are the top's core_clk chains, 6 mc_clk, 7 pclk, and 8 + 4 c + k chain k of u_cluster<c>, whose
# chain 3 runs on that partition's port clock. In the functional mode the scan ports carry no data, because
# scan_en holds every flop on its functional input and the tester holds scan_in. The outside gets 100 ps of
# the period, so that the chains of the far partitions may cross the die from the west edge.
proc scan_clock {chain} {
    if {$chain < 6}  { return core_clk }
    if {$chain == 6} { return mc_clk }
    if {$chain == 7} { return pclk }
    set cluster [expr {($chain - 8) / 4}]
    return [expr {($chain - 8) % 4 == 3 ? "port_clk$cluster" : "core_clk"}]
}

for {set chain 0} {$chain < 40} {incr chain} {
    set chain_outside [at_mean_arrival [scan_clock $chain]]
    set_input_delay  {*}$chain_outside -max 100.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min  20.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 100.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min -30.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a synchronizer in its own domain, the core reset also
# through one in mc_clk for the epoch's joint reset, so only its wire delay to the synchronizer is bounded, within
# one period of the fastest clock; its hold check has no meaning.
set reset_ports [get_ports {core_rst_n mc_rst_n presetn port_rst_n*}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The return FIFO, the epoch and the alive flags cross between core_clk and mc_clk through two-flop synchronizers
# on Gray-coded pointers. Each path is bounded by one period, so that no synchronizer sees two pointer bits change
# in one sample and the FIFO words settle before the pointer that announces them.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mc_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks core_clk]

# The APB access crosses to the register file by a toggle handshake whose request and response words are still
# whenever the other side can take them, so one core_clk period bounds each path in both directions.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
