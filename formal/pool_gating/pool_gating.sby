# ============================================================================
# pool_gating.sby : gated two-port pool against release 1.4's pool
# ============================================================================

# Paths are relative to the repository's top, where make runs sby. The
# broken copies are read from $POOL_DIR.

[tasks]
bmc                 bmc_check
prove               prove_check prove_short
pdr                 pdr_check
shift               prove_check prove_short shift_mode
cover
late_write_bmc      bmc_check   late_write
late_write_prove    prove_check prove_long late_write
late_write_pdr      pdr_check   late_write
wrong_port_bmc      bmc_check   wrong_port
wrong_port_prove    prove_check prove_long wrong_port
wrong_port_pdr      pdr_check   wrong_port
idle_data_bmc       bmc_check   idle_data
idle_data_prove     prove_check prove_long idle_data
idle_data_pdr       pdr_check   idle_data

# Copies read as committed
(bmc|prove|pdr|shift|cover|idle_data_.*):  gated_rtl
(bmc|prove|pdr|shift|cover|late_write_.*|wrong_port_.*): reference_rtl

[options]
bmc_check:   mode bmc
bmc_check:   depth 30
prove_check: mode prove
prove_short: depth 2
prove_long:  depth 24
pdr_check:   mode prove
cover:       mode cover
cover:       depth 24
multiclock on
bmc_check:   aigsmt z3
pdr_check:   aigsmt z3

# Signal correspondence first merges the registers that the two pools share
# and that it proves equal, which leaves the engine only what differs. For
# the bounded run a second, register-level pass and a rewrite of the logic
# follow, and for pdr a rewrite before and after: in a run with eight tasks
# side by side these took the bounded run from over 300 s to 140 s and pdr
# from over 300 s to 204 s.
[engines]
bmc_check:   abc &get; &scorr -F 2; &put; scorr -F 2; dc2; bmc3
prove_check: smtbmc z3
pdr_check:   abc &get; &dc2; &scorr -F 2; &dc2; &put; pdr
cover:       smtbmc z3

[script]
read_verilog -formal pool_gating_clock.v
~shift_mode: read_slang --no-implicit-memories pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv ICGx8DC_ASAP7_75t_L.sv pbuf_macro_clock_gate.sv pool_gating_regfile.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p_r14.sv pbuf_pool_2p.sv pool_gating_miter.sv --top pool_gating_miter
shift_mode:  read_slang --no-implicit-memories -G SHIFT=1 pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv ICGx8DC_ASAP7_75t_L.sv pbuf_macro_clock_gate.sv pool_gating_regfile.sv pbuf_sram_pool_2p.sv pbuf_pool_writer.sv pbuf_notice_queue.sv pbuf_pool_2p_r14.sv pbuf_pool_2p.sv pool_gating_miter.sv --top pool_gating_miter
prep -top pool_gating_miter
# ABC's engines start every register at zero, which signal correspondence
# needs. The k-induction and the reach checks keep the free start state.
bmc_check:   clk2fflogic
bmc_check:   setundef -zero -init
pdr_check:   clk2fflogic
pdr_check:   setundef -zero -init

[files]
formal/pool_gating/pool_gating_clock.v
formal/pool_gating/pool_gating_miter.sv
formal/pool_gating/pool_gating_regfile.sv
rtl/pbuf_pkg.sv
rtl/common/pbuf_clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
models/ICGx8DC_ASAP7_75t_L.sv
rtl/top_2p/pbuf_macro_clock_gate.sv
rtl/top_2p/pbuf_sram_pool_2p.sv
rtl/top_2p/pbuf_pool_writer.sv
rtl/top_2p/pbuf_notice_queue.sv
reference_rtl: formal/pool_gating/pbuf_pool_2p_r14.sv
idle_data:     pbuf_pool_2p_r14.sv $POOL_DIR/pbuf_pool_2p_r14_idle_data.sv
gated_rtl:     rtl/top_2p/pbuf_pool_2p.sv
late_write:    pbuf_pool_2p.sv $POOL_DIR/pbuf_pool_2p_late_write.sv
wrong_port:    pbuf_pool_2p.sv $POOL_DIR/pbuf_pool_2p_wrong_port.sv
