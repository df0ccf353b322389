# ============================================================================
# fetch_seq.mk : proof of the fetch's next sequence number
# ============================================================================

FETCH_DIR     := build/formal/fetch_seq
FETCH_SBY     := formal/fetch_seq/fetch_seq.sby
FETCH_TIMEOUT ?= 300
SBY           ?= sby

FETCH_RUNS   := bmc prove pdr cover
FETCH_BROKEN := next_bmc next_prove next_pdr field_bmc field_prove field_pdr

.PHONY: formal-fetch formal-fetch-broken

formal-fetch: $(addprefix formal-fetch-,$(FETCH_RUNS))

formal-fetch-broken: $(addprefix formal-fetch-,$(FETCH_BROKEN))

# ----------------------------------------------------------------------------
# Broken units
# ----------------------------------------------------------------------------

# The current unit adds one too many to the next sequence number
$(FETCH_DIR)/cluster_fetch_next_plus_one.sv: rtl/cluster/cluster_fetch.sv
	mkdir -p $(FETCH_DIR)
	sed "s/^\(  assign fetch_seq_next = fetch_seq + SEQ_BITS'(fetch_count)\);/\1 + 1'b1;/" $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# The reference loads its next sequence number from the covered count
$(FETCH_DIR)/cluster_fetch_r11_take.sv: formal/fetch_seq/cluster_fetch_r11.sv
	mkdir -p $(FETCH_DIR)
	sed "s/{pick_seq + SEQ_BITS'(count), pick_seq,/{pick_seq + SEQ_BITS'(take), pick_seq,/" $< > $@
	! cmp -s $< $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

$(addprefix formal-fetch-next_,bmc prove pdr): $(FETCH_DIR)/cluster_fetch_next_plus_one.sv
$(addprefix formal-fetch-field_,bmc prove pdr): $(FETCH_DIR)/cluster_fetch_r11_take.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only if the tool ends with PASS. A time-out, an error or an
# undecided result fails.
formal-fetch-%:
	@command -v $(SBY) > /dev/null || { echo "formal-fetch: $(SBY) not found"; exit 1; }
	@mkdir -p $(FETCH_DIR)
	@start=$$(date +%s); \
	TMPDIR=/tmp timeout $(FETCH_TIMEOUT) $(SBY) -f $(FETCH_SBY) -d $(FETCH_DIR)/$* $* > $(FETCH_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(FETCH_BROKEN) " in \
	*" $* "*) \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(FETCH_DIR)/$*.log || ! grep -q 'summary:   failed assertion' $(FETCH_DIR)/$*.log; then \
	    echo "$*: FAIL, the broken unit gave no counterexample (exit $$status), see $(FETCH_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: counterexample found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(FETCH_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(FETCH_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(FETCH_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned|  reached cover)' $(FETCH_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
