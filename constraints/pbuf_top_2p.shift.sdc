# ============================================================================
# pbuf_top_2p.shift.sdc : two-port pool top level, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every clock mux selects scan_clk, so this one clock reaches every domain's tree at both levels
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.0 [get_clocks scan_clk]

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

# Shift mode: the clock muxes select scan_clk and every synchronized reset is held inactive. scan_en stays free, so
# that both the scan and the functional data inputs of every flop are timed on scan_clk.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -max 400.0 $scan_in_ports
set_input_delay  {*}$scan_outside -min  20.0 $scan_in_ports

set scan_out_ports [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 400.0 $scan_out_ports
set_output_delay {*}$scan_outside -min -30.0 $scan_out_ports

# ----------------------------------------------------------------------------
# Functional interfaces on scan_clk
# ----------------------------------------------------------------------------

# The neighbours' flops shift on scan_clk too, so the functional ports keep their functional budgets on it

set egress_in [get_ports egress_ready*]
set_input_delay  {*}$scan_outside -max 470.0 $egress_in
set_input_delay  {*}$scan_outside -min  20.0 $egress_in

set egress_out [get_ports {egress_valid* egress_data* egress_sop* egress_eop* egress_empty*}]
set_output_delay {*}$scan_outside -max 550.0 $egress_out
set_output_delay {*}$scan_outside -min -30.0 $egress_out

set return_in [get_ports {mcr_valid mcr_data* mcr_tag*}]
set_input_delay  {*}$scan_outside -max 500.0 $return_in
set_input_delay  {*}$scan_outside -min  20.0 $return_in

set return_out [get_ports mcr_credit]
set_output_delay {*}$scan_outside -max 500.0 $return_out
set_output_delay {*}$scan_outside -min -30.0 $return_out

set fetch_out [get_ports {fetch_valid fetch_data*}]
set_output_delay {*}$scan_outside -max 450.0 $fetch_out
set_output_delay {*}$scan_outside -min -30.0 $fetch_out

set sched_in [get_ports {sched_valid* sched_entry*}]
set_input_delay  {*}$scan_outside -max 400.0 $sched_in
set_input_delay  {*}$scan_outside -min  20.0 $sched_in

set sched_out [get_ports sched_credit*]
set_output_delay {*}$scan_outside -max 400.0 $sched_out
set_output_delay {*}$scan_outside -min -30.0 $sched_out

set desc_in [get_ports desc_in*]
set_input_delay  {*}$scan_outside -max 440.0 $desc_in
set_input_delay  {*}$scan_outside -min  20.0 $desc_in

set desc_out [get_ports desc_out*]
set_output_delay {*}$scan_outside -max 440.0 $desc_out
set_output_delay {*}$scan_outside -min -30.0 $desc_out

set apb_in [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_strb* apb_prot*}]
set_input_delay  {*}$scan_outside -max 5000.0 $apb_in
set_input_delay  {*}$scan_outside -min   20.0 $apb_in

set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$scan_outside -max 5000.0 $apb_out
set_output_delay {*}$scan_outside -min  -30.0 $apb_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets stay asynchronous in shift; only their wire delay to the synchronizers is bounded, within one
# core_clk period, and their hold check has no meaning.
set reset_ports [get_ports {core_rst_n mc_rst_n presetn port_rst_n*}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
