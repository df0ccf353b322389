# ============================================================================
# scan_exit.mk : scan shift and test mode exit bench of both tops
# ============================================================================

ifndef run_sim
include tools/tools.mk
endif

SCAN_EXIT_BUILD  ?= build/scan_exit
SCAN_EXIT_SEED   ?= 1
SCAN_EXIT_ROOT   ?= .
SCAN_EXIT_BENCH  := tests/cases/scan_exit_tb.sv
SCAN_EXIT_LEVELS := pbuf_top pbuf_top_2p

# The base top takes every common, partition and top file. The derivative
# takes the files of its design description and every model but the base's
# pool macro, whose module it replaces.
SCAN_EXIT_RTL_pbuf_top    := $(SCAN_EXIT_ROOT)/rtl/pbuf_pkg.sv $(sort $(wildcard $(SCAN_EXIT_ROOT)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(SCAN_EXIT_ROOT)/models/*.sv)) \
                             $(sort $(wildcard $(SCAN_EXIT_ROOT)/rtl/cluster/*.sv)) \
                             $(sort $(wildcard $(SCAN_EXIT_ROOT)/rtl/top/*.sv))
SCAN_EXIT_RTL_pbuf_top_2p := $(shell python3 -c 'import glob, json, sys; \
                               print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] \
                                              for name in sorted(glob.glob(sys.argv[2] + "/" + pattern))))' \
                               $(SCAN_EXIT_ROOT)/designs/pbuf_top_2p.json $(SCAN_EXIT_ROOT)) \
                             $(filter-out %/fakeram_256x64.sv,$(sort $(wildcard $(SCAN_EXIT_ROOT)/models/*.sv)))

.PHONY: scan-exit scan-exit-broken

# A run passes on its last line, BENCH PASS, with no failed assertion of the
# RTL and exit status 0
# $(call scan_exit_verdict,LOG,STATUS)
scan_exit_verdict = verdict=$$(grep -v '^- ' $(1) | grep -v '^ ' | tail -n 1); \
                    failed=$(call sim_assertion_failures,$(1)); \
                    grep '^- ' $(1); \
                    echo "$(1): $$verdict, $$failed failed assertions (exit $(2))"; \
                    [ "$$verdict" = "BENCH PASS" ] && [ "$$failed" -eq 0 ] && [ $(2) -eq 0 ]

# $(call scan_exit_rules,LEVEL)
define scan_exit_rules

$(SCAN_EXIT_BUILD)/$(1)/scan_exit.f: $(SCAN_EXIT_RTL_$(1)) $(SCAN_EXIT_BENCH)
	mkdir -p $$(dir $$@)
	printf '%s\n' $(SCAN_EXIT_RTL_$(1)) $(SCAN_EXIT_BENCH) > $$@

endef

$(foreach level,$(SCAN_EXIT_LEVELS),$(eval $(call scan_exit_rules,$(level))))

# ----------------------------------------------------------------------------
# Both tops
# ----------------------------------------------------------------------------

scan-exit: $(foreach level,$(SCAN_EXIT_LEVELS),$(SCAN_EXIT_BUILD)/$(level)/scan_exit.f)
	@status=0; \
	for level in $(SCAN_EXIT_LEVELS); do \
	  $(call run_sim,$(SCAN_EXIT_BUILD)/$$level/scan_exit.f,scan_exit_tb,$(SCAN_EXIT_SEED),+seed=$(SCAN_EXIT_SEED)) \
	    > $(SCAN_EXIT_BUILD)/$$level/sim.log 2>&1; \
	  code=$$?; \
	  ( $(call scan_exit_verdict,$(SCAN_EXIT_BUILD)/$$level/sim.log,$$code) ) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# The reader's assertions armed only by the reset, as in release 1.5, must
# fail in shift. The same assertions also disabled while test_mode is 1, but
# armed again at once when it falls, must fail after test_mode falls, before
# the reset reaches the partition's flops.
SCAN_EXIT_BROKEN := $(SCAN_EXIT_BUILD)/broken
SCAN_EXIT_READER := rtl/cluster/cluster_reader.sv

# $(call scan_exit_mark,LOG,WORD) gives the time in ps at which test_mode rose or fell
scan_exit_mark = $$(sed -n 's/^- test_mode $(2) at \([0-9]*\) ps$$/\1/p' $(1))

scan-exit-broken: $(SCAN_EXIT_BUILD)/pbuf_top/scan_exit.f
	rm -rf $(SCAN_EXIT_BROKEN) && mkdir -p $(SCAN_EXIT_BROKEN)
	sed -e 's/ or posedge test_mode)/)/' -e "s/if (test_mode !== 1'b0) begin/if (1'b0) begin/" \
	  $(SCAN_EXIT_READER) > $(SCAN_EXIT_BROKEN)/reader_reset_only.sv
	sed -e "s/disable iff (!assertions_armed/disable iff (test_mode !== 1'b0 || !assertions_armed/" \
	  $(SCAN_EXIT_BROKEN)/reader_reset_only.sv > $(SCAN_EXIT_BROKEN)/reader_test_mode_only.sv
	! cmp -s $(SCAN_EXIT_READER) $(SCAN_EXIT_BROKEN)/reader_reset_only.sv \
	  && ! cmp -s $(SCAN_EXIT_BROKEN)/reader_reset_only.sv $(SCAN_EXIT_BROKEN)/reader_test_mode_only.sv \
	  || { echo "scan-exit-broken: reader edit not applied"; exit 1; }
	for variant in reset_only test_mode_only; do \
	  sed 's#^\(\./\)\?$(SCAN_EXIT_READER)$$#$(SCAN_EXIT_BROKEN)/reader_'$$variant'.sv#' \
	    $(SCAN_EXIT_BUILD)/pbuf_top/scan_exit.f > $(SCAN_EXIT_BROKEN)/$$variant.f; \
	  grep -q "reader_$$variant.sv" $(SCAN_EXIT_BROKEN)/$$variant.f \
	    || { echo "scan-exit-broken: file list edit not applied"; exit 1; }; \
	done
	$(call run_sim,$(SCAN_EXIT_BROKEN)/reset_only.f,scan_exit_tb,1,+seed=1) > $(SCAN_EXIT_BROKEN)/reset_only.log 2>&1; \
	  status=$$?; \
	  first=$(call sim_first_assertion_time,$(SCAN_EXIT_BROKEN)/reset_only.log,reader_reset_only.sv); \
	  rose=$(call scan_exit_mark,$(SCAN_EXIT_BROKEN)/reset_only.log,rose); \
	  fell=$(call scan_exit_mark,$(SCAN_EXIT_BROKEN)/reset_only.log,fell); \
	  if [ $$status -eq 0 ] || [ -z "$$first" ] || [ -z "$$rose" ] || [ -z "$$fell" ] \
	     || [ $$first -le $$rose ] || [ $$first -ge $$fell ]; then \
	    echo "scan-exit-broken: FAIL, no reader assertion failed in shift (exit $$status, first '$$first' ps)"; exit 1; fi; \
	  echo "reset only: failed as expected (exit $$status), first reader assertion at $$first ps, in shift from $$rose ps"
	$(call run_sim,$(SCAN_EXIT_BROKEN)/test_mode_only.f,scan_exit_tb,1,+seed=1) > $(SCAN_EXIT_BROKEN)/test_mode_only.log 2>&1; \
	  status=$$?; \
	  first=$(call sim_first_assertion_time,$(SCAN_EXIT_BROKEN)/test_mode_only.log,reader_test_mode_only.sv); \
	  fell=$(call scan_exit_mark,$(SCAN_EXIT_BROKEN)/test_mode_only.log,fell); \
	  if [ $$status -eq 0 ] || [ -z "$$first" ] || [ -z "$$fell" ] || [ $$first -le $$fell ]; then \
	    echo "scan-exit-broken: FAIL, no reader assertion failed after test_mode fell (exit $$status, first '$$first' ps)"; exit 1; fi; \
	  echo "test_mode only: failed as expected (exit $$status), first reader assertion at $$first ps, test_mode fell at $$fell ps"
