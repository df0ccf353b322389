# ============================================================================
# apb_response.mk : proof of the APB response words against core resets
# ============================================================================

APB_RESPONSE_DIR     ?= build/formal/apb_response
APB_RESPONSE_SBY     := formal/apb_response/apb_response.sby
APB_RESPONSE_TIMEOUT ?= 600
SBY                  ?= sby

# The bounded run is CI's. The unbounded one takes longer and runs apart.
APB_RESPONSE_RUNS   := bmc
APB_RESPONSE_REACH  := reach_answer reach_reset reach_refused
APB_RESPONSE_BROKEN := words_reset_bmc early_clear_bmc

.PHONY: formal-apb-response formal-apb-response-broken formal-apb-response-unbounded

formal-apb-response: $(addprefix formal-apb-response-,$(APB_RESPONSE_RUNS) $(APB_RESPONSE_REACH))

formal-apb-response-broken: $(addprefix formal-apb-response-,$(APB_RESPONSE_BROKEN))

formal-apb-response-unbounded:
	$(MAKE) --no-print-directory formal-apb-response-pdr APB_RESPONSE_TIMEOUT=3600

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# The response words also load during a core reset
$(APB_RESPONSE_DIR)/pbuf_regs_words_reset.sv: rtl/top/pbuf_regs.sv
	mkdir -p $(APB_RESPONSE_DIR)
	sed 's/^    if (perform) begin$$/    if (perform || !rst_n) begin/' $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# A core reset clears the response toggle before the pclk side has seen it
$(APB_RESPONSE_DIR)/pbuf_regs_early_clear.sv: rtl/top/pbuf_regs.sv
	mkdir -p $(APB_RESPONSE_DIR)
	sed 's/^      if (!view_at_core) begin$$/      if (1'"'"'b1) begin/' $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

formal-apb-response-words_reset_bmc: $(APB_RESPONSE_DIR)/pbuf_regs_words_reset.sv
formal-apb-response-early_clear_bmc: $(APB_RESPONSE_DIR)/pbuf_regs_early_clear.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A proof passes only if the tool ends with PASS. A reach run and a broken
# copy pass only with a trace of a failed assertion. A time-out, an error or
# an undecided result fails.
formal-apb-response-%:
	@command -v $(SBY) > /dev/null || { echo "formal-apb-response: $(SBY) not found"; exit 1; }
	@mkdir -p $(APB_RESPONSE_DIR)
	@start=$$(date +%s); \
	APB_RESPONSE_DIR=$(abspath $(APB_RESPONSE_DIR)) TMPDIR=/tmp timeout $(APB_RESPONSE_TIMEOUT) \
	  $(SBY) -f $(APB_RESPONSE_SBY) -d $(APB_RESPONSE_DIR)/$* $* > $(APB_RESPONSE_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(APB_RESPONSE_BROKEN) $(APB_RESPONSE_REACH) " in \
	*" $* "*) \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(APB_RESPONSE_DIR)/$*.log || ! grep -q 'summary:   failed assertion' $(APB_RESPONSE_DIR)/$*.log; then \
	    echo "$*: FAIL, no trace of a failed assertion (exit $$status), see $(APB_RESPONSE_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: trace found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(APB_RESPONSE_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(APB_RESPONSE_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(APB_RESPONSE_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned)' $(APB_RESPONSE_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
