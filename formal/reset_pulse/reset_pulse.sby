# ============================================================================
# reset_pulse.sby : asynchronous clears of the top's reset synchronizers
# ============================================================================

# Paths are relative to the repository's top, where make runs sby. The
# lists of sources, with absolute paths, and the broken copy are read from
# $RESET_PULSE_DIR. Only the top, its clock muxes and its reset
# synchronizers are elaborated, because no clear depends on another unit.

[tasks]
bmc          bmc_check
pdr          pdr_check
cover
base_2p      pdr_check derivative
joint_or     bmc_check copy

[options]
bmc_check: mode bmc
bmc_check: depth 40
pdr_check: mode prove
cover:     mode cover
cover:     depth 40
multiclock on
bmc_check: aigsmt z3
pdr_check: aigsmt z3

[engines]
bmc_check: abc bmc3
pdr_check: abc pdr
cover:     smtbmc z3

[script]
read_verilog -formal reset_pulse_step.v
~derivative: read_slang -f base.f pbuf_top.sv reset_pulse_harness.sv --top reset_pulse_harness --blackboxed-module pbuf_alloc --blackboxed-module pbuf_cluster --blackboxed-module pbuf_desc_pipe --blackboxed-module pbuf_pointers --blackboxed-module pbuf_regs --blackboxed-module pbuf_rotator --blackboxed-module pbuf_sched_in --blackboxed-module pbuf_pool --blackboxed-module pbuf_return
derivative:  read_slang -f derivative.f pbuf_top.sv reset_pulse_harness.sv --top reset_pulse_harness --blackboxed-module pbuf_alloc --blackboxed-module pbuf_cluster --blackboxed-module pbuf_desc_pipe --blackboxed-module pbuf_pointers --blackboxed-module pbuf_regs --blackboxed-module pbuf_rotator --blackboxed-module pbuf_sched_in --blackboxed-module pbuf_pool_2p --blackboxed-module pbuf_return_2p
prep -top reset_pulse_harness
bmc_check: clk2fflogic
pdr_check: clk2fflogic

[files]
formal/reset_pulse/reset_pulse_step.v
formal/reset_pulse/reset_pulse_harness.sv
~derivative: $RESET_PULSE_DIR/base.f
derivative:  $RESET_PULSE_DIR/derivative.f
~copy:       rtl/top/pbuf_top.sv
derivative:  pbuf_top.sv rtl/top_2p/pbuf_top.sv
copy:        pbuf_top.sv $RESET_PULSE_DIR/pbuf_top_joint_or.sv
