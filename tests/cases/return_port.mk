# ============================================================================
# return_port.mk : return credit loop and joint reset benches on both tops
# ============================================================================

ifndef run_sim
include tools/tools.mk
endif

RETURN_BUILD  ?= build/return_port
RETURN_ROOT   ?= .
RETURN_BENCH  := tests/cases/return_port_tb.sv
RETURN_LEVELS := pbuf_top pbuf_top_2p

# mc_clk phases after core_clk in ps: edges at the same instants first
RETURN_LOOP_PHASES  := 0 1 250 500 750 999
RETURN_RESET_PHASES := 0 370

# The base's own list, and the derivative's from its design description with
# every model but the base pool's, read from RETURN_ROOT
RETURN_FILES_pbuf_top    = $(addprefix $(RETURN_ROOT)/,rtl/pbuf_pkg.sv \
                             $(sort $(patsubst $(RETURN_ROOT)/%,%,$(wildcard $(RETURN_ROOT)/rtl/common/*.sv \
                             $(RETURN_ROOT)/models/*.sv $(RETURN_ROOT)/rtl/cluster/*.sv $(RETURN_ROOT)/rtl/top/*.sv))))
RETURN_FILES_pbuf_top_2p = $(addprefix $(RETURN_ROOT)/,$(shell cd $(RETURN_ROOT) && python3 -c 'import glob, json; \
                             print(" ".join(name for pattern in json.load(open("designs/pbuf_top_2p.json"))["files"] \
                                            for name in sorted(glob.glob(pattern))))') \
                             $(filter-out models/fakeram_256x64.sv,$(sort $(patsubst $(RETURN_ROOT)/%,%, \
                             $(wildcard $(RETURN_ROOT)/models/*.sv)))))

.PHONY: return-port return-port-broken return-merge-window

# A run passes on its last bench line, BENCH PASS, and exit status 0
# $(call return_run,LEVEL,FILELIST,NAME,PLUSARGS)
define return_run
	@mkdir -p $(RETURN_BUILD)/$(1)
	@$(call run_sim,$(2),return_port_tb,1,$(4)) > $(RETURN_BUILD)/$(1)/$(3).log 2>&1; \
	  status=$$?; \
	  grep -h '^FAIL\|^credit loop at\|^joint reset at\|^merge window' $(RETURN_BUILD)/$(1)/$(3).log; \
	  verdict=$$(grep '^BENCH ' $(RETURN_BUILD)/$(1)/$(3).log | tail -n 1); \
	  echo "$(1) $(3): $${verdict:-no verdict} (exit $$status)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]
endef

$(RETURN_BUILD)/%/return_port.f: $(RETURN_BENCH) FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(RETURN_FILES_$*) $(RETURN_BENCH) > $@

FORCE:

# ----------------------------------------------------------------------------
# Credit loop at each phase and joint resets, both tops
# ----------------------------------------------------------------------------

RETURN_RUNS := $(foreach level,$(RETURN_LEVELS),$(addprefix return-loop-$(level)-,$(RETURN_LOOP_PHASES)) \
                 $(addprefix return-reset-$(level)-,$(RETURN_RESET_PHASES)))

.PHONY: $(RETURN_RUNS)

# Level and phase of a run's target name
return_level = $(word 1,$(subst -, ,$*))
return_phase = $(word 2,$(subst -, ,$*))

return-port: $(RETURN_RUNS)

$(foreach level,$(RETURN_LEVELS),$(addprefix return-loop-$(level)-,$(RETURN_LOOP_PHASES))): return-loop-%: \
    $(RETURN_BUILD)/pbuf_top/return_port.f $(RETURN_BUILD)/pbuf_top_2p/return_port.f
	$(call return_run,$(return_level),$(RETURN_BUILD)/$(return_level)/return_port.f,loop_$(return_phase),+test=credit_loop +mc_phase_ps=$(return_phase))

$(foreach level,$(RETURN_LEVELS),$(addprefix return-reset-$(level)-,$(RETURN_RESET_PHASES))): return-reset-%: \
    $(RETURN_BUILD)/pbuf_top/return_port.f $(RETURN_BUILD)/pbuf_top_2p/return_port.f
	$(call return_run,$(return_level),$(RETURN_BUILD)/$(return_level)/return_port.f,reset_$(return_phase),+test=joint_reset +mc_phase_ps=$(return_phase))

# Merge window of tag errors at each phase, a measurement for the documents
return-merge-window: $(RETURN_BUILD)/pbuf_top/return_port.f $(RETURN_BUILD)/pbuf_top_2p/return_port.f
	@for level in $(RETURN_LEVELS); do \
	  for phase in $(RETURN_LOOP_PHASES); do \
	    $(call run_sim,$(RETURN_BUILD)/$$level/return_port.f,return_port_tb,1,+test=merge +mc_phase_ps=$$phase) \
	      > $(RETURN_BUILD)/$$level/merge_$$phase.log 2>&1; \
	    echo "$$level: $$(grep '^merge window' $(RETURN_BUILD)/$$level/merge_$$phase.log || echo no result)"; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# A credit pulse formed from the owed count alone, one cycle later, must fail
# the loop limit at aligned edges. A joint reset that marks no core reset
# must leave the epoch above 1 with the mc_clk reset first, and so must one
# that clears the acknowledge whatever request it sees.
RETURN_BROKEN := $(RETURN_BUILD)/broken

return-port-broken: $(RETURN_BUILD)/pbuf_top/return_port.f
	rm -rf $(RETURN_BROKEN) && mkdir -p $(RETURN_BROKEN)
	sed 's/^  assign credit_d = owed_total != 7.d0;$$/  assign credit_d = owed_q != 7'"'"'d0;/' \
	  rtl/top/pbuf_return.sv > $(RETURN_BROKEN)/pbuf_return_late_credit.sv
	! cmp -s rtl/top/pbuf_return.sv $(RETURN_BROKEN)/pbuf_return_late_credit.sv \
	  || { echo "return-port-broken: credit edit not applied"; exit 1; }
	sed 's#^\(\./\)*rtl/top/pbuf_return.sv$$#$(RETURN_BROKEN)/pbuf_return_late_credit.sv#' \
	  $(RETURN_BUILD)/pbuf_top/return_port.f > $(RETURN_BROKEN)/late_credit.f
	grep -q pbuf_return_late_credit $(RETURN_BROKEN)/late_credit.f || { echo "return-port-broken: list edit not applied"; exit 1; }
	$(call run_sim,$(RETURN_BROKEN)/late_credit.f,return_port_tb,1,+test=credit_loop +mc_phase_ps=0) \
	  > $(RETURN_BROKEN)/late_credit.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(RETURN_BROKEN)/late_credit.log || ! grep -q '^FAIL credit loop: a cell' $(RETURN_BROKEN)/late_credit.log; then \
	    echo "return-port-broken: FAIL, the bench passed a credit pulse one cycle late"; exit 1; fi; \
	  echo "late credit: failed as expected: $$(grep -m1 '^FAIL credit loop' $(RETURN_BROKEN)/late_credit.log)"
	sed 's/^      joined_core_reset_q <= 1.b1;$$/      joined_core_reset_q <= 1'"'"'b0;/' \
	  rtl/top/pbuf_return.sv > $(RETURN_BROKEN)/pbuf_return_no_mark.sv
	! cmp -s rtl/top/pbuf_return.sv $(RETURN_BROKEN)/pbuf_return_no_mark.sv \
	  || { echo "return-port-broken: mark edit not applied"; exit 1; }
	sed 's#^\(\./\)*rtl/top/pbuf_return.sv$$#$(RETURN_BROKEN)/pbuf_return_no_mark.sv#' \
	  $(RETURN_BUILD)/pbuf_top/return_port.f > $(RETURN_BROKEN)/no_mark.f
	$(call run_sim,$(RETURN_BROKEN)/no_mark.f,return_port_tb,1,+test=joint_reset +mc_phase_ps=0) \
	  > $(RETURN_BROKEN)/no_mark.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(RETURN_BROKEN)/no_mark.log || ! grep -q '^FAIL joint reset: mc_clk reset first' $(RETURN_BROKEN)/no_mark.log; then \
	    echo "return-port-broken: FAIL, the bench passed a joint reset that counts the core reset"; exit 1; fi; \
	  echo "no mark: failed as expected: $$(grep -m1 '^FAIL joint reset' $(RETURN_BROKEN)/no_mark.log)"
	sed 's/^      advance_ack_q       <= request_delay2_q;$$/      advance_ack_q       <= 1'"'"'b0;/' \
	  rtl/top/pbuf_return.sv > $(RETURN_BROKEN)/pbuf_return_ack_clear.sv
	! cmp -s rtl/top/pbuf_return.sv $(RETURN_BROKEN)/pbuf_return_ack_clear.sv \
	  || { echo "return-port-broken: acknowledge edit not applied"; exit 1; }
	sed 's#^\(\./\)*rtl/top/pbuf_return.sv$$#$(RETURN_BROKEN)/pbuf_return_ack_clear.sv#' \
	  $(RETURN_BUILD)/pbuf_top/return_port.f > $(RETURN_BROKEN)/ack_clear.f
	$(call run_sim,$(RETURN_BROKEN)/ack_clear.f,return_port_tb,1,+test=joint_reset +mc_phase_ps=0) \
	  > $(RETURN_BROKEN)/ack_clear.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(RETURN_BROKEN)/ack_clear.log || ! grep -q '^FAIL joint reset: mc_clk reset first' $(RETURN_BROKEN)/ack_clear.log; then \
	    echo "return-port-broken: FAIL, the bench passed a joint reset that clears the acknowledge"; exit 1; fi; \
	  echo "acknowledge cleared: failed as expected: $$(grep -m1 '^FAIL joint reset' $(RETURN_BROKEN)/ack_clear.log)"
