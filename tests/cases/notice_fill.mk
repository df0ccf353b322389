# ============================================================================
# notice_fill.mk : notice queue fill bench of the two-port pool top
# ============================================================================

ifndef run_sim
include tools/tools.mk
endif

NOTICE_BUILD   ?= build/notice_fill
NOTICE_SEED    ?= 1
NOTICE_THREADS ?= 4
NOTICE_BENCH   := tests/cases/notice_fill_tb.sv
NOTICE_SCRIPT  := tests/cases/notice_fill_coverage.py
NOTICE_READ    := rtl/top_2p/pbuf_return_read.sv
NOTICE_RTL     := rtl/pbuf_pkg.sv rtl/common/pbuf_clock_gate.sv rtl/common/pbuf_gray_sync.sv rtl/common/pbuf_sync.sv \
                  rtl/common/pbuf_sram_return.sv rtl/top/pbuf_return_queue.sv rtl/top/pbuf_rotator.sv \
                  rtl/top_2p/pbuf_macro_clock_gate.sv rtl/top_2p/pbuf_notice_queue.sv rtl/top_2p/pbuf_pool_2p.sv \
                  rtl/top_2p/pbuf_pool_writer.sv rtl/top_2p/pbuf_return_2p.sv $(NOTICE_READ) \
                  rtl/top_2p/pbuf_sram_pool_2p.sv models/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_L.sv \
                  models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
NOTICE_FILELIST := $(NOTICE_BUILD)/notice_fill.f
NOTICE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(NOTICE_THREADS) -Wno-fatal \
                     --top-module notice_fill_tb

.PHONY: notice-fill notice-fill-verilator notice-fill-coverage notice-fill-broken

# A run passes on its last line, BENCH PASS, and exit status 0, since a
# failed assertion of the RTL may follow a bench verdict of its own
# $(call notice_verdict,LOG,STATUS)
notice_verdict = verdict=$$(grep -v '^- ' $(1) | grep -v '^ ' | tail -n 1); \
                 grep '^- ' $(1) | grep -v '^- [SV]\|\$$finish'; \
                 echo "$(notdir $(1)): $$verdict (exit $(2))"; \
                 [ "$$verdict" = "BENCH PASS" ] && [ $(2) -eq 0 ]

$(NOTICE_FILELIST): $(NOTICE_RTL) $(NOTICE_BENCH)
	mkdir -p $(NOTICE_BUILD)
	printf '%s\n' $(NOTICE_RTL) $(NOTICE_BENCH) > $@

# ----------------------------------------------------------------------------
# Simulator and Verilator
# ----------------------------------------------------------------------------

notice-fill: $(NOTICE_FILELIST)
	@$(call run_sim,$<,notice_fill_tb,$(NOTICE_SEED),+seed=$(NOTICE_SEED)) > $(NOTICE_BUILD)/sim.log 2>&1; \
	  status=$$?; \
	  $(call notice_verdict,$(NOTICE_BUILD)/sim.log,$$status)

$(NOTICE_BUILD)/verilator/Vnotice_fill_tb: $(NOTICE_FILELIST)
	$(NOTICE_VERILATOR) -Mdir $(NOTICE_BUILD)/verilator -f $< > $(NOTICE_BUILD)/verilator_build.log 2>&1 \
	  || (tail -n 40 $(NOTICE_BUILD)/verilator_build.log; exit 1)

notice-fill-verilator: $(NOTICE_BUILD)/verilator/Vnotice_fill_tb
	@$< +seed=$(NOTICE_SEED) > $(NOTICE_BUILD)/verilator.log 2>&1; \
	  status=$$?; \
	  $(call notice_verdict,$(NOTICE_BUILD)/verilator.log,$$status)

# ----------------------------------------------------------------------------
# Coverage of the bank hold and of the read side's alternation
# ----------------------------------------------------------------------------

$(NOTICE_BUILD)/coverage/Vnotice_fill_tb: $(NOTICE_FILELIST)
	$(NOTICE_VERILATOR) --coverage-line --coverage-toggle -Mdir $(NOTICE_BUILD)/coverage -f $< \
	  > $(NOTICE_BUILD)/coverage_build.log 2>&1 || (tail -n 40 $(NOTICE_BUILD)/coverage_build.log; exit 1)

notice-fill-coverage: $(NOTICE_BUILD)/coverage/Vnotice_fill_tb $(NOTICE_SCRIPT)
	@rm -f $(NOTICE_BUILD)/coverage.dat
	@$< +seed=$(NOTICE_SEED) +verilator+coverage+file+$(NOTICE_BUILD)/coverage.dat > $(NOTICE_BUILD)/coverage.log 2>&1; \
	  status=$$?; \
	  $(call notice_verdict,$(NOTICE_BUILD)/coverage.log,$$status)
	python3 $(NOTICE_SCRIPT) $(NOTICE_BUILD)/coverage.dat

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# The same cells sent to the clusters in turn, which fill no queue, must
# fail the bench's minimums and the coverage script. A read side that takes
# bank 0 whenever both bank queues qualify must fail the alternation check.
NOTICE_BROKEN := $(NOTICE_BUILD)/broken

notice-fill-broken: $(NOTICE_FILELIST) $(NOTICE_BUILD)/coverage/Vnotice_fill_tb $(NOTICE_SCRIPT)
	rm -rf $(NOTICE_BROKEN) && mkdir -p $(NOTICE_BROKEN)
	$(call run_sim,$(NOTICE_FILELIST),notice_fill_tb,1,+seed=1 +order=spread) > $(NOTICE_BROKEN)/spread.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(NOTICE_BROKEN)/spread.log || ! grep -q 'was never held' $(NOTICE_BROKEN)/spread.log; then \
	    echo "notice-fill-broken: FAIL, the bench passed a return order that fills no queue"; exit 1; fi; \
	  echo "spread order: failed as expected: $$(grep -m1 'was never held' $(NOTICE_BROKEN)/spread.log)"
	$(NOTICE_BUILD)/coverage/Vnotice_fill_tb +seed=1 +order=spread \
	  +verilator+coverage+file+$(NOTICE_BROKEN)/spread.dat > $(NOTICE_BROKEN)/spread_coverage.log 2>&1 || true
	python3 $(NOTICE_SCRIPT) $(NOTICE_BROKEN)/spread.dat > $(NOTICE_BROKEN)/spread_script.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'NOT HIT.*both bank queues ready' $(NOTICE_BROKEN)/spread_script.log; then \
	    echo "notice-fill-broken: FAIL, the coverage script passed the spread order's coverage"; exit 1; fi; \
	  echo "coverage script: failed as expected (exit $$status): $$(tail -n 1 $(NOTICE_BROKEN)/spread_script.log)"
	sed 's/(readable == 2.b11) ? !last_bank_q :/(readable == 2'"'"'b11) ? 1'"'"'b0 :/' \
	  $(NOTICE_READ) > $(NOTICE_BROKEN)/pbuf_return_read.sv
	! cmp -s $(NOTICE_READ) $(NOTICE_BROKEN)/pbuf_return_read.sv \
	  || { echo "notice-fill-broken: read side edit not applied"; exit 1; }
	sed 's#^$(NOTICE_READ)$$#$(NOTICE_BROKEN)/pbuf_return_read.sv#' $(NOTICE_FILELIST) > $(NOTICE_BROKEN)/notice_fill.f
	$(call run_sim,$(NOTICE_BROKEN)/notice_fill.f,notice_fill_tb,1,+seed=1) > $(NOTICE_BROKEN)/no_alternation.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(NOTICE_BROKEN)/no_alternation.log \
	     || ! grep -q 'read again while both qualify' $(NOTICE_BROKEN)/no_alternation.log; then \
	    echo "notice-fill-broken: FAIL, the bench passed a read side that never alternates"; exit 1; fi; \
	  echo "read side: failed as expected: $$(grep -m1 'read again while both qualify' $(NOTICE_BROKEN)/no_alternation.log)"
