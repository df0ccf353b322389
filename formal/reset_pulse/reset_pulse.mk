# ============================================================================
# reset_pulse.mk : proof of the asynchronous clears of the top's resets
# ============================================================================

RESET_PULSE_DIR     ?= build/formal/reset_pulse
RESET_PULSE_SBY     := formal/reset_pulse/reset_pulse.sby
RESET_PULSE_TIMEOUT ?= 300
SBY                 ?= sby

RESET_PULSE_RUNS   := bmc pdr cover base_2p
RESET_PULSE_BROKEN := joint_or

.PHONY: formal-reset-pulse formal-reset-pulse-broken

formal-reset-pulse: $(addprefix formal-reset-pulse-,$(RESET_PULSE_RUNS))

formal-reset-pulse-broken: $(addprefix formal-reset-pulse-,$(RESET_PULSE_BROKEN))

# ----------------------------------------------------------------------------
# Source lists and the broken copy
# ----------------------------------------------------------------------------

# Every source but the top, with absolute paths, so that the units the proof
# leaves out still resolve
$(RESET_PULSE_DIR)/base.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(filter-out rtl/top/pbuf_top.sv,rtl/pbuf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
	    $(sort $(wildcard models/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/top/*.sv)))) > $@

$(RESET_PULSE_DIR)/derivative.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(filter-out rtl/top_2p/pbuf_top.sv,$(SOURCES_pbuf_top_2p)) \
	    $(filter-out models/fakeram_256x64.sv,$(sort $(wildcard models/*.sv)))) > $@

# The epoch's synchronizer cleared by the two pins gated together
$(RESET_PULSE_DIR)/pbuf_top_joint_or.sv: rtl/top/pbuf_top.sv
	@mkdir -p $(dir $@)
	sed '/^  pbuf_reset_sync u_epoch_reset_sync (/,/^  );/ s/^    \.rst_n      (core_rst_n),$$/    .rst_n      (mc_rst_n | core_rst_n),/' $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

$(addprefix formal-reset-pulse-,bmc pdr cover joint_or): $(RESET_PULSE_DIR)/base.f
formal-reset-pulse-base_2p: $(RESET_PULSE_DIR)/derivative.f
formal-reset-pulse-joint_or: $(RESET_PULSE_DIR)/pbuf_top_joint_or.sv

FORCE:

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A proof passes only if the tool ends with PASS, and the reach checks only
# if every cover is reached. A broken copy passes only with a counterexample.
# A time-out, an error or an undecided result fails.
formal-reset-pulse-%:
	@command -v $(SBY) > /dev/null || { echo "formal-reset-pulse: $(SBY) not found"; exit 1; }
	@mkdir -p $(RESET_PULSE_DIR)
	@start=$$(date +%s); \
	RESET_PULSE_DIR=$(abspath $(RESET_PULSE_DIR)) TMPDIR=/tmp timeout $(RESET_PULSE_TIMEOUT) \
	  $(SBY) -f $(RESET_PULSE_SBY) -d $(RESET_PULSE_DIR)/$* $* > $(RESET_PULSE_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(RESET_PULSE_BROKEN) " in \
	*" $* "*) \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(RESET_PULSE_DIR)/$*.log || ! grep -q 'summary:   failed assertion' $(RESET_PULSE_DIR)/$*.log; then \
	    echo "$*: FAIL, the broken copy gave no counterexample (exit $$status), see $(RESET_PULSE_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: counterexample found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(RESET_PULSE_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(RESET_PULSE_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(RESET_PULSE_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned|  reached cover)' $(RESET_PULSE_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
