# ============================================================================
# notice_hold.sby : notice queues never overflow under the bank hold
# ============================================================================

# Paths are relative to the repository's top, where make runs sby. The
# copies of the RTL for the margin and broken runs are read from $HOLD_DIR.

[tasks]
bmc                    bmc_check   nominal
prove                  prove_check nominal
pdr                    pdr_check   nominal
reach_peak             bmc_check   peak_goal
reach_hold             bmc_check   hold_goal
in_flight_3_pdr        pdr_check   copy in_flight_3 full
in_flight_3_reach      bmc_check   copy in_flight_3 full_goal
in_flight_2_bmc        bmc_check   copy in_flight_2 full
late_hold_bmc          bmc_check   copy late_hold full

[options]
bmc_check:   mode bmc
bmc_check:   depth 100
prove_check: mode prove
prove_check: depth 24
pdr_check:   mode prove
multiclock on
bmc_check:   aigsmt z3
pdr_check:   aigsmt z3

[engines]
bmc_check:   abc bmc3
prove_check: smtbmc z3
pdr_check:   abc pdr

[script]
read_verilog -formal notice_hold_clock.v
nominal:   read_slang pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv pbuf_macro_clock_gate.sv ICGx8DC_ASAP7_75t_L.sv fakeregfile_128x64.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p.sv pbuf_return_read.sv notice_hold_harness.sv --top notice_hold_harness
peak_goal: read_slang -D REACH_PEAK pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv pbuf_macro_clock_gate.sv ICGx8DC_ASAP7_75t_L.sv fakeregfile_128x64.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p.sv pbuf_return_read.sv notice_hold_harness.sv --top notice_hold_harness
hold_goal: read_slang -D REACH_HOLD pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv pbuf_macro_clock_gate.sv ICGx8DC_ASAP7_75t_L.sv fakeregfile_128x64.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p.sv pbuf_return_read.sv notice_hold_harness.sv --top notice_hold_harness
full:      read_slang -G PEAK=18 pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv pbuf_macro_clock_gate.sv ICGx8DC_ASAP7_75t_L.sv fakeregfile_128x64.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p.sv pbuf_return_read.sv notice_hold_harness.sv --top notice_hold_harness
full_goal: read_slang -G PEAK=18 -D REACH_PEAK pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv pbuf_macro_clock_gate.sv ICGx8DC_ASAP7_75t_L.sv fakeregfile_128x64.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p.sv pbuf_return_read.sv notice_hold_harness.sv --top notice_hold_harness
prep -top notice_hold_harness

[files]
formal/notice_hold/notice_hold_clock.v
formal/notice_hold/notice_hold_harness.sv
rtl/pbuf_pkg.sv
rtl/common/pbuf_clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/top_2p/pbuf_macro_clock_gate.sv
models/ICGx8DC_ASAP7_75t_L.sv
models/fakeregfile_128x64.sv
rtl/top_2p/pbuf_sram_pool_2p.sv
rtl/top_2p/pbuf_pool_writer.sv
rtl/top_2p/pbuf_return_read.sv
~copy:       rtl/top_2p/pbuf_notice_queue.sv
~late_hold:  rtl/top_2p/pbuf_pool_2p.sv
in_flight_3: pbuf_notice_queue.sv $HOLD_DIR/pbuf_notice_queue_in_flight_3.sv
in_flight_2: pbuf_notice_queue.sv $HOLD_DIR/pbuf_notice_queue_in_flight_2.sv
late_hold:   pbuf_notice_queue.sv $HOLD_DIR/pbuf_notice_queue_in_flight_3.sv
late_hold:   pbuf_pool_2p.sv $HOLD_DIR/pbuf_pool_2p_late_hold.sv
