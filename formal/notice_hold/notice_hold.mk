# ============================================================================
# notice_hold.mk : proof that the bank hold keeps notice queues from overflow
# ============================================================================

HOLD_DIR     ?= build/formal/notice_hold
HOLD_SBY     := formal/notice_hold/notice_hold.sby
HOLD_TIMEOUT ?= 300
SBY          ?= sby

HOLD_RUNS   := bmc prove pdr in_flight_3_pdr
HOLD_REACH  := reach_peak reach_hold in_flight_3_reach
HOLD_BROKEN := in_flight_2_bmc late_hold_bmc

.PHONY: formal-notice-hold formal-notice-hold-broken

formal-notice-hold: $(addprefix formal-notice-hold-,$(HOLD_RUNS) $(HOLD_REACH))

formal-notice-hold-broken: $(addprefix formal-notice-hold-,$(HOLD_BROKEN))

# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

# Room judged against fewer entries in flight than the queue's five
$(HOLD_DIR)/pbuf_notice_queue_in_flight_%.sv: rtl/top_2p/pbuf_notice_queue.sv
	mkdir -p $(HOLD_DIR)
	sed "s/^\(  parameter int IN_FLIGHT = \)5$$/\1$*/" $< > $@
	grep -q '^  parameter int IN_FLIGHT = $*$$' $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

# The hold one cycle older, through a second register
$(HOLD_DIR)/pbuf_pool_2p_late_hold.sv: rtl/top_2p/pbuf_pool_2p.sv
	mkdir -p $(HOLD_DIR)
	sed 's/^  assign bank_hold = bank_hold_q;$$/  logic [1:0] bank_hold_late_q;\n\n  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      bank_hold_late_q <= '"'"'0;\n    end else begin\n      bank_hold_late_q <= bank_hold_q;\n    end\n  end\n\n  assign bank_hold = bank_hold_late_q;/' $< > $@
	grep -q '^  assign bank_hold = bank_hold_late_q;$$' $@ || { echo "$@: edit not applied"; rm -f $@; exit 1; }

formal-notice-hold-in_flight_3_pdr formal-notice-hold-in_flight_3_reach: $(HOLD_DIR)/pbuf_notice_queue_in_flight_3.sv
formal-notice-hold-in_flight_2_bmc: $(HOLD_DIR)/pbuf_notice_queue_in_flight_2.sv
formal-notice-hold-late_hold_bmc: $(HOLD_DIR)/pbuf_notice_queue_in_flight_3.sv $(HOLD_DIR)/pbuf_pool_2p_late_hold.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A proof passes only if the tool ends with PASS. A reach run passes only
# with a trace that fails its goal property, and a broken run only with a
# trace that fails notice_never_overflows. A time-out, an error or an
# undecided result fails.
formal-notice-hold-%:
	@command -v $(SBY) > /dev/null || { echo "formal-notice-hold: $(SBY) not found"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@start=$$(date +%s); \
	HOLD_DIR=$(abspath $(HOLD_DIR)) TMPDIR=/tmp timeout $(HOLD_TIMEOUT) $(SBY) -f $(HOLD_SBY) -d $(HOLD_DIR)/$* $* > $(HOLD_DIR)/$*.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $$seconds s"; exit 1; fi; \
	case " $(HOLD_REACH) $(HOLD_BROKEN) " in \
	*" $* "*) \
	  case " $(HOLD_REACH) " in *" $* "*) goal='(peak_not_reached|no_read_in_other_bank_hold) at' ;; *) goal='notice_never_overflows at' ;; esac; \
	  if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL' $(HOLD_DIR)/$*.log \
	     || ! grep 'summary:   failed assertion' $(HOLD_DIR)/$*.log | grep -Eq "$$goal"; then \
	    echo "$*: FAIL, no trace to the expected property (exit $$status), see $(HOLD_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: trace found as expected in $$seconds s:"; \
	  grep 'summary:   failed assertion' $(HOLD_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	*) \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(HOLD_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(HOLD_DIR)/$*.log"; exit 1; fi; \
	  echo "$*: PASS in $$seconds s"; \
	  grep -E 'summary: (successful proof|engine_0 .* returned)' $(HOLD_DIR)/$*.log | sed 's/.*summary: *//' ;; \
	esac
