# ============================================================================
# apb_response.sby : APB response words against core resets
# ============================================================================

# Paths are relative to the repository's top, where make runs sby. The
# broken copies are read from $APB_RESPONSE_DIR.

[tasks]
bmc               bmc_check
pdr               pdr_check
words_reset_bmc   bmc_check copy words_reset
early_clear_bmc   bmc_check copy early_clear
reach_answer      bmc_check reach reach1
reach_reset       bmc_check reach reach2
reach_refused     bmc_check reach reach3

[options]
bmc_check: mode bmc
bmc_check: depth 160
pdr_check: mode prove
multiclock on
bmc_check: aigsmt z3
pdr_check: aigsmt z3

[engines]
bmc_check: abc bmc3
pdr_check: abc pdr

[script]
read_verilog -formal apb_response_step.v
~reach: read_slang --no-implicit-memories pbuf_pkg.sv apb_response_sync.sv pbuf_apb_slave.sv pbuf_regs.sv apb_response_harness.sv --top apb_response_harness
reach1: read_slang --no-implicit-memories -G REACH=1 pbuf_pkg.sv apb_response_sync.sv pbuf_apb_slave.sv pbuf_regs.sv apb_response_harness.sv --top apb_response_harness
reach2: read_slang --no-implicit-memories -G REACH=2 pbuf_pkg.sv apb_response_sync.sv pbuf_apb_slave.sv pbuf_regs.sv apb_response_harness.sv --top apb_response_harness
reach3: read_slang --no-implicit-memories -G REACH=3 pbuf_pkg.sv apb_response_sync.sv pbuf_apb_slave.sv pbuf_regs.sv apb_response_harness.sv --top apb_response_harness
prep -top apb_response_harness
setundef -undriven -anyseq
# The out-of-range reads of the register arrays map to undefined bits, which
# the AIGER engines refuse, so the mapping and the zero fill come first
bmc_check: techmap
bmc_check: setundef -zero
bmc_check: clk2fflogic
bmc_check: setundef -zero -init
pdr_check: techmap
pdr_check: setundef -zero
pdr_check: clk2fflogic
pdr_check: setundef -zero -init

[files]
formal/apb_response/apb_response_step.v
formal/apb_response/apb_response_sync.sv
formal/apb_response/apb_response_harness.sv
rtl/pbuf_pkg.sv
rtl/top/pbuf_apb_slave.sv
~copy:       rtl/top/pbuf_regs.sv
words_reset: pbuf_regs.sv $APB_RESPONSE_DIR/pbuf_regs_words_reset.sv
early_clear: pbuf_regs.sv $APB_RESPONSE_DIR/pbuf_regs_early_clear.sv
