# ============================================================================
# pbuf_cluster.shift.sdc : cluster partition, scan shift mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift the top drives scan_clk onto both clock pins of the partition. The port_clk pin's copy is a clock of
# its own, in step with scan_clk, so that it can carry the offset below.
create_clock -name scan_clk      -period 10000.0 [get_ports core_clk]
create_clock -name scan_port_clk -period 10000.0 [get_ports port_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_port_clk}]
set_clock_uncertainty -hold   10.0 [get_clocks {scan_clk scan_port_clk}]

# Clock path transition limit of the specification, at every pin of the clock network
set_max_transition -clock_path 80.0 [all_clocks]

# In shift the top delivers scan_clk to the port_clk pin 20 to 80 ps after the core_clk pin, which sits on the
# top's core tree with every core_clk neighbour of the partition. The late port branch keeps the egress outputs
# clear of the top's hold budget without delay on their functional paths. Its clock alone gets the offset as
# source latency, so paths between the two trees and the port_clk ports are held for it, and the core_clk tree
# and its ports carry none.
set_clock_latency -source -early 20.0 [get_clocks scan_port_clk]
set_clock_latency -source -late  80.0 [get_clocks scan_port_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the top's clock muxes select scan_clk and every synchronized reset is held inactive. scan_en stays
# free, so that both the scan and the functional data inputs of every flop are timed on scan_clk.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -max 400.0 $scan_inputs
set_input_delay  {*}$scan_outside -min  20.0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 400.0 $scan_outputs
set_output_delay {*}$scan_outside -min -30.0 $scan_outputs

# ----------------------------------------------------------------------------
# Functional interfaces on scan_clk
# ----------------------------------------------------------------------------

# The neighbours' flops shift on scan_clk too, so the functional ports keep their functional budgets on it

set core_inputs [get_ports {core_rst_n sched_valid sched_entry* grant_* next_ready next_resp_* lists_elsewhere \
                            arrive_* read_slot rdata_valid rdata*}]
set_input_delay  {*}$scan_outside -max 400.0 $core_inputs
set_input_delay  {*}$scan_outside -min  20.0 $core_inputs

set core_outputs [get_ports {sched_credit sched_drop fetch_* read_valid read_cell* egress_drop held_blocks* lists_held}]
set_output_delay {*}$scan_outside -max 400.0 $core_outputs
set_output_delay {*}$scan_outside -min -30.0 $core_outputs

set next_outputs [get_ports {next_valid next_op* next_queue* next_block* next_last}]
set_output_delay {*}$scan_outside -max 600.0 $next_outputs
set_output_delay {*}$scan_outside -min -30.0 $next_outputs

set port_inputs [get_ports egress_ready]
set_input_delay  {*}$scan_outside -max 570.0 $port_inputs
set_input_delay  {*}$scan_outside -min  20.0 $port_inputs

set port_outputs [get_ports {egress_valid egress_data* egress_sop egress_eop egress_empty*}]
set_output_delay {*}$scan_outside -max 650.0 $port_outputs
set_output_delay {*}$scan_outside -min -30.0 $port_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The port reset stays asynchronous in shift; only its wire delay to the synchronizer is bounded, within one
# port_clk period, and its hold check has no meaning.
set_max_delay 1176.0 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
