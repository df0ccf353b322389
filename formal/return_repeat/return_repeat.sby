# ============================================================================
# return_repeat.sby : no cell accepted twice between records
# ============================================================================

# Paths are relative to the repository's top, where make runs sby

[tasks]
bmc                bmc_check
prove              prove_check
pdr                pdr_check
cover
base_rule          pdr_check   copy base_rule
broken_bmc         bmc_check   copy broken_check
broken_prove       prove_check copy broken_check
broken_pdr         pdr_check   copy broken_check

[options]
bmc_check:   mode bmc
bmc_check:   depth 30
prove_check: mode prove
prove_check: depth 4
pdr_check:   mode prove
cover:       mode cover
cover:       depth 12
bmc_check:   aigsmt z3
pdr_check:   aigsmt z3

[engines]
bmc_check:   abc bmc3
prove_check: smtbmc z3
pdr_check:   abc pdr
cover:       smtbmc z3

[script]
~copy: read_slang pbuf_pkg.sv pbuf_return_read.sv return_repeat_harness.sv --top return_repeat_harness
copy:  read_slang -D BANK_BY_CELL pbuf_pkg.sv pbuf_return_read.sv return_repeat_harness.sv --top return_repeat_harness
prep -top return_repeat_harness

[files]
rtl/pbuf_pkg.sv
formal/return_repeat/return_repeat_harness.sv
~copy:             rtl/top_2p/pbuf_return_read.sv
broken_check:      pbuf_return_read.sv build/formal/return_repeat/pbuf_return_read_no_repeat.sv
base_rule:         pbuf_return_read.sv build/formal/return_repeat/pbuf_return_read_base_rule.sv
