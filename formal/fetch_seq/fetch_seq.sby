# ============================================================================
# fetch_seq.sby : fetch next sequence number, release 1.1 against current
# ============================================================================

# Paths are relative to the repository's top, where make runs sby

[tasks]
bmc                bmc_check
prove              prove_check
pdr                pdr_check
cover
next_bmc           bmc_check   broken_next
next_prove         prove_check broken_next
next_pdr           pdr_check   broken_next
field_bmc          bmc_check   broken_field
field_prove        prove_check broken_field
field_pdr          pdr_check   broken_field

[options]
bmc_check:   mode bmc
bmc_check:   depth 40
prove_check: mode prove
prove_check: depth 4
pdr_check:   mode prove
cover:       mode cover
cover:       depth 40
multiclock on
bmc_check:   aigsmt z3
pdr_check:   aigsmt z3

[engines]
bmc_check:   abc bmc3
prove_check: smtbmc z3
pdr_check:   abc pdr
cover:       smtbmc z3

[script]
read_verilog -formal fetch_seq_clock.v
read_slang pbuf_pkg.sv pbuf_clock_gate.sv ICGx1_ASAP7_75t_R.sv cluster_fetch_r11.sv cluster_fetch.sv fetch_seq_miter.sv --top fetch_seq_miter
prep -top fetch_seq_miter

[files]
formal/fetch_seq/fetch_seq_clock.v
formal/fetch_seq/fetch_seq_miter.sv
rtl/pbuf_pkg.sv
rtl/common/pbuf_clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
~broken_field: formal/fetch_seq/cluster_fetch_r11.sv
broken_field:  cluster_fetch_r11.sv build/formal/fetch_seq/cluster_fetch_r11_take.sv
~broken_next:  rtl/cluster/cluster_fetch.sv
broken_next:   cluster_fetch.sv build/formal/fetch_seq/cluster_fetch_next_plus_one.sv
