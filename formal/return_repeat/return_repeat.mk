# ============================================================================
# return_repeat.mk : proof that no returned cell is accepted twice
# ============================================================================

REPEAT_DIR     := build/formal/return_repeat
REPEAT_SBY     := formal/return_repeat/return_repeat.sby
REPEAT_TIMEOUT ?= 300
SBY            ?= sby

REPEAT_RUNS   := bmc prove pdr cover base_rule
REPEAT_BROKEN := broken_bmc broken_prove broken_pdr

.PHONY: formal-repeat formal-repeat-broken

formal-repeat: $(addprefix formal-repeat-,$(REPEAT_RUNS))

formal-repeat-broken: $(addprefix formal-repeat-,$(REPEAT_BROKEN))

# ----------------------------------------------------------------------------
# Broken read side
# ----------------------------------------------------------------------------

# The base's check on the derivative's read side: the repeat-cell drop is
# taken out, and the base's rule of one read per bank in two cycles is
# already gone
$(REPEAT_DIR)/pbuf_return_read_no_repeat.sv: rtl/top_2p/pbuf_return_read.sv
	mkdir -p $(REPEAT_DIR)
	sed -e "s/ && entry_pending && !repeat_cell;/ \&\& entry_pending;/" \
	    -e "s/!(epoch_ok && entry_pending && !repeat_cell)/!(epoch_ok \&\& entry_pending)/" $< > $@
	! grep -q '!repeat_cell' $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# The same, with the base's rule put back: each bank queue read at most
# every second cycle. It must pass, so the broken runs fail for that rule.
$(REPEAT_DIR)/pbuf_return_read_base_rule.sv: $(REPEAT_DIR)/pbuf_return_read_no_repeat.sv
	sed "s/^\(  assign readable\[\([01]\)\] = read_nonempty\[[01]\] && !bank_hold\[[01]\]\);/\1 \&\& !issued_q[\2];/" $< > $@
	test $$(grep -c '&& !issued_q\[[01]\];' $@) -eq 2 || { echo "$@: edit not applied"; rm -f $@; exit 1; }

$(addprefix formal-repeat-,$(REPEAT_BROKEN)): $(REPEAT_DIR)/pbuf_return_read_no_repeat.sv
formal-repeat-base_rule: $(REPEAT_DIR)/pbuf_return_read_base_rule.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only if the tool ends with PASS. A time-out, an error or an
# undecided result fails, and a broken run passes only with a counterexample.
formal-repeat-%:
	@command -v $(SBY) > /dev/null || { echo "formal-repeat: $(SBY) not found"; exit 1; }
	@mkdir -p $(REPEAT_DIR)
	@start=$$(date +%s); \
	TMPDIR=/tmp timeout $(REPEAT_TIMEOUT) $(SBY) -f $(REPEAT_SBY) -d $(REPEAT_DIR)/$* $* > $(REPEAT_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(REPEAT_BROKEN) " in \
	*" $* "*) \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(REPEAT_DIR)/$*.log || ! grep -q 'summary:   failed assertion' $(REPEAT_DIR)/$*.log; then \
	    echo "$*: FAIL, the broken read side gave no counterexample (exit $$status), see $(REPEAT_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: counterexample found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(REPEAT_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(REPEAT_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(REPEAT_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned|  reached cover)' $(REPEAT_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
