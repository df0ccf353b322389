# ============================================================================
# staging_discard.mk : staging discard bench across a port reset's end
# ============================================================================

ifndef run_sim
include tools/tools.mk
endif

DISCARD_BUILD   ?= build/staging_discard
DISCARD_STAGING := rtl/cluster/cluster_staging.sv
DISCARD_FILES   := rtl/pbuf_pkg.sv rtl/common/pbuf_clock_gate.sv models/ICGx1_ASAP7_75t_R.sv $(DISCARD_STAGING) \
                   tests/cases/staging_discard_tb.sv

.PHONY: staging-discard staging-discard-broken

# A run passes on its last line, BENCH PASS, and exit status 0
# $(call discard_verdict,LOG,STATUS)
discard_verdict = verdict=$$(grep -v '^- ' $(1) | grep -v '^ ' | tail -n 1); \
                  echo "$(1): $$verdict (exit $(2))"; \
                  [ "$$verdict" = "BENCH PASS" ] && [ $(2) -eq 0 ]

$(DISCARD_BUILD)/staging_discard.f: $(DISCARD_FILES)
	mkdir -p $(DISCARD_BUILD)
	printf '%s\n' $(DISCARD_FILES) > $@

staging-discard: $(DISCARD_BUILD)/staging_discard.f
	@$(call run_sim,$<,staging_discard_tb,1,) > $(DISCARD_BUILD)/staging_discard.log 2>&1; code=$$?; \
	  $(call discard_verdict,$(DISCARD_BUILD)/staging_discard.log,$$code)

# The discard that ends with the port's reset, a mutant that the sign-off's
# mutant check drew and the locked bench passed, must fail
DISCARD_PORT_ONLY := s/^  assign discard = port_down | ((drain_word_q != 3.d0) \& cell_discard_q);/  assign discard = port_down;/

staging-discard-broken: $(DISCARD_BUILD)/staging_discard.f
	mkdir -p $(DISCARD_BUILD)/broken
	sed '$(DISCARD_PORT_ONLY)' $(DISCARD_STAGING) > $(DISCARD_BUILD)/broken/cluster_staging.sv
	! cmp -s $(DISCARD_STAGING) $(DISCARD_BUILD)/broken/cluster_staging.sv \
	  || { echo "staging-discard-broken: edit not applied"; exit 1; }
	sed 's#^$(DISCARD_STAGING)$$#$(DISCARD_BUILD)/broken/cluster_staging.sv#' $< > $(DISCARD_BUILD)/broken/staging_discard.f
	$(call run_sim,$(DISCARD_BUILD)/broken/staging_discard.f,staging_discard_tb,1,) \
	  > $(DISCARD_BUILD)/broken/staging_discard.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(DISCARD_BUILD)/broken/staging_discard.log \
	     || ! grep -q 'reached the FIFO' $(DISCARD_BUILD)/broken/staging_discard.log; then \
	    echo "staging-discard-broken: FAIL, the bench passed a discard that ends with the port's reset"; exit 1; fi; \
	  echo "discard with the port only: failed as expected: $$(grep -m1 'reached the FIFO' $(DISCARD_BUILD)/broken/staging_discard.log)"
