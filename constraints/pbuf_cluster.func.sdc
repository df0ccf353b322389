# ============================================================================
# pbuf_cluster.func.sdc : cluster partition, functional mode
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name port_clk -period 1176.0 [get_ports port_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks port_clk]
set_clock_uncertainty -hold  10.0 [get_clocks {core_clk port_clk}]

# Clock path transition limit of the specification, at every pin of the clock network
set_max_transition -clock_path 80.0 [all_clocks]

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

# Functional mode: the test clock muxes at the top select the functional clocks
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
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n sched_valid sched_entry* grant_* next_ready next_resp_* lists_elsewhere \
                            arrive_* read_slot rdata_valid rdata* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core_outside -max 400.0 $core_inputs
set_input_delay  {*}$core_outside -min  20.0 $core_inputs

set core_outputs [get_ports {sched_credit sched_drop fetch_* read_valid read_cell* egress_drop held_blocks* lists_held \
                             scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -max 400.0 $core_outputs
set_output_delay {*}$core_outside -min -30.0 $core_outputs

# The pointer operations cross the top to its pointer pipeline and pass its round-robin acceptance, which
# take 600 ps of the period
set next_outputs [get_ports {next_valid next_op* next_queue* next_block* next_last}]
set_output_delay {*}$core_outside -max 600.0 $next_outputs
set_output_delay {*}$core_outside -min -30.0 $next_outputs

# ----------------------------------------------------------------------------
# port_clk interfaces
# ----------------------------------------------------------------------------

set port_outside [at_mean_arrival port_clk]

set port_inputs [get_ports {egress_ready scan_in[3]}]
set_input_delay  {*}$port_outside -max 570.0 $port_inputs
set_input_delay  {*}$port_outside -min  20.0 $port_inputs

set port_outputs [get_ports {egress_valid egress_data* egress_sop egress_eop egress_empty* scan_out[3]}]
set_output_delay {*}$port_outside -max 650.0 $port_outputs
set_output_delay {*}$port_outside -min -30.0 $port_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The port reset is asserted asynchronously and released through the partition's own synchronizer, so only its
# wire delay to the synchronizer is bounded, within one port_clk period; its hold check has no meaning.
set_max_delay 1176.0 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# The egress FIFO and the alive flags cross between the two asynchronous clocks through two-flop synchronizers on
# Gray-coded pointers. Each path is bounded by one core_clk period, so that no synchronizer sees two pointer bits
# change in one sample and the FIFO data settle before the pointer that announces them.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# The port reset state and the read pointer return from port_clk to core_clk through the same kind of
# synchronizers, under the same bound.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
