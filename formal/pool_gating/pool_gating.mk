# ============================================================================
# pool_gating.mk : proof of the two-port pool's register file clock gates
# ============================================================================

POOL_DIR     ?= build/formal/pool_gating
POOL_SBY     := formal/pool_gating/pool_gating.sby
POOL_TIMEOUT ?= 900
SBY          ?= sby

POOL_RUNS   := bmc prove pdr shift cover
POOL_BROKEN := $(foreach copy,late_write wrong_port idle_data,$(addprefix $(copy)_,bmc prove pdr))

.PHONY: formal-pool-gating formal-pool-gating-broken

formal-pool-gating: $(addprefix formal-pool-gating-,$(POOL_RUNS))

formal-pool-gating-broken: $(addprefix formal-pool-gating-,$(POOL_BROKEN))

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# The write gate of one file opens a cycle after its port's enable
$(POOL_DIR)/pbuf_pool_2p_late_write.sv: rtl/top_2p/pbuf_pool_2p.sv
	mkdir -p $(POOL_DIR)
	sed -e 's/^  logic        write_clock \[WORDS_PER_CELL\]\[4\];$$/&\n  logic        write_enable_late_q;\n\n  always_ff @(posedge clk) begin\n    write_enable_late_q <= write_enable[0];\n  end/' \
	    -e '/^  pbuf_macro_clock_gate u_pool_col0_bank0_half0_wclk_gate (/,/^  );/ s/(write_enable\[0\])/(write_enable_late_q)/' $< > $@
	grep -q '^    .enable      (write_enable_late_q),$$' $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# The read gate of one file opens on the other half's enable
$(POOL_DIR)/pbuf_pool_2p_wrong_port.sv: rtl/top_2p/pbuf_pool_2p.sv
	mkdir -p $(POOL_DIR)
	sed '/^  pbuf_macro_clock_gate u_pool_col0_bank0_half0_rclk_gate (/,/^  );/ s/(read_enable\[0\]\[0\])/(read_enable[0][1])/' $< > $@
	[ $$(grep -c '(read_enable\[0\]\[1\])' $@) -eq 3 ] || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# The reference's columns load read data in every cycle, idle reads included
$(POOL_DIR)/pbuf_pool_2p_r14_idle_data.sv: formal/pool_gating/pbuf_pool_2p_r14.sv
	mkdir -p $(POOL_DIR)
	sed "s/^      if (column_read_q\[k\]) begin$$/      if (1'b1) begin/" $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

$(addprefix formal-pool-gating-late_write_,bmc prove pdr): $(POOL_DIR)/pbuf_pool_2p_late_write.sv
$(addprefix formal-pool-gating-wrong_port_,bmc prove pdr): $(POOL_DIR)/pbuf_pool_2p_wrong_port.sv
$(addprefix formal-pool-gating-idle_data_,bmc prove pdr): $(POOL_DIR)/pbuf_pool_2p_r14_idle_data.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A proof passes only if the tool ends with PASS, and the reach checks only
# if every cover is reached. A broken copy passes only with a counterexample.
# A time-out, an error or an undecided result fails.
formal-pool-gating-%:
	@command -v $(SBY) > /dev/null || { echo "formal-pool-gating: $(SBY) not found"; exit 1; }
	@mkdir -p $(POOL_DIR)
	@start=$$(date +%s); \
	POOL_DIR=$(abspath $(POOL_DIR)) TMPDIR=/tmp timeout $(POOL_TIMEOUT) $(SBY) -f $(POOL_SBY) -d $(POOL_DIR)/$* $* > $(POOL_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(POOL_BROKEN) " in \
	*" $* "*) \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(POOL_DIR)/$*.log || ! grep -q 'summary:   failed assertion' $(POOL_DIR)/$*.log; then \
	    echo "$*: FAIL, the broken copy gave no counterexample (exit $$status), see $(POOL_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: counterexample found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(POOL_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(POOL_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(POOL_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned|  reached cover)' $(POOL_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
