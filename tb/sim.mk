# ============================================================================
# sim.mk : testbench runs in the simulator and in Verilator
# ============================================================================

include tools/tools.mk

TB_DESIGN     ?= pbuf_top
TB_SEED       ?= 1
TB_THREADS    ?= 4
TB_RUNS       := workload resets corereset2 mcreset portreset stall tagerr rr17 rr32 latency apb shortq

# ----------------------------------------------------------------------------
# Design under test
# ----------------------------------------------------------------------------

# The base level keeps its own list. Another level takes the files of its
# design description and the models, and none of the base's own pool,
# return FIFO and top files, whose modules it replaces under the same names.
TB_BASE_ONLY  := rtl/common/pbuf_sram_pool.sv rtl/top/pbuf_pool.sv rtl/top/pbuf_pool_slot.sv \
                 rtl/top/pbuf_return.sv rtl/top/pbuf_top.sv models/fakeram_256x64.sv

ifeq ($(TB_DESIGN),pbuf_top)
TB_BUILD      ?= build/tb
TB_RTL_FILES  := rtl/pbuf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard models/*.sv)) \
                 $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/top/*.sv))
else
TB_BUILD      ?= build/tb/$(TB_DESIGN)
TB_DESIGN_RTL := $(shell python3 -c 'import glob, json, sys; \
                   print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] \
                                  for name in sorted(glob.glob(pattern))))' designs/$(TB_DESIGN).json)
TB_RTL_FILES  := $(TB_DESIGN_RTL) $(filter-out $(TB_BASE_ONLY),$(sort $(wildcard models/*.sv)))
ifeq ($(strip $(TB_DESIGN_RTL)),)
$(error sim.mk: no files read from designs/$(TB_DESIGN).json)
endif
ifneq ($(filter $(TB_BASE_ONLY),$(TB_RTL_FILES)),)
$(error sim.mk: $(TB_DESIGN) lists the base's own files $(filter $(TB_BASE_ONLY),$(TB_RTL_FILES)))
endif
endif

TB_FILES      := tb/pbuf_ref_pkg.sv tb/pbuf_sched_model.sv tb/pbuf_mc_model.sv tb/pbuf_mac_model.sv \
                 tb/pbuf_apb_master.sv tb/pbuf_tb.sv
TB_FILELIST   := $(TB_BUILD)/pbuf_tb.f
TB_VERILATED  := $(TB_BUILD)/verilator/Vpbuf_tb

.PHONY: sim sim-verilator

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(TB_FILELIST): $(TB_RTL_FILES) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_RTL_FILES) $(TB_FILES) > $@

# ----------------------------------------------------------------------------
# Simulator, one run per test
# ----------------------------------------------------------------------------

sim: $(TB_FILELIST)
	@status=0; \
	for test in $(TB_RUNS); do \
	  $(call run_sim,$(TB_FILELIST),pbuf_tb,$(TB_SEED),+test=$$test +seed=$(TB_SEED)) \
	    > $(TB_BUILD)/sim_$$test.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/sim_$$test.log | grep -v '^ ' | tail -n 1); \
	  echo "$$test: $$verdict (exit $$code)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Verilator, the same runs
# ----------------------------------------------------------------------------

$(TB_VERILATED): $(TB_FILELIST)
	verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) -Wno-fatal \
	  --top-module pbuf_tb -Mdir $(TB_BUILD)/verilator -f $(TB_FILELIST) > $(TB_BUILD)/verilator_build.log 2>&1 \
	  || (tail -n 40 $(TB_BUILD)/verilator_build.log; exit 1)

sim-verilator: $(TB_VERILATED)
	@status=0; \
	for test in $(TB_RUNS); do \
	  $(TB_VERILATED) +test=$$test +seed=$(TB_SEED) > $(TB_BUILD)/verilator_$$test.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/verilator_$$test.log | tail -n 1); \
	  echo "$$test: $$verdict (exit $$code)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Return credit loop, base and two-port pool, workload with seeds 1 to 12
# ----------------------------------------------------------------------------

# Each level runs with the loop monitor bound to its top, and the two-port
# pool also with the notice queue monitors. A run's log ends with its exit
# status, and the table script judges every log, so a failing seed does not
# stop the others.
CREDIT_BUILD   ?= build/credit_loop
CREDIT_SEEDS   := 1 2 3 4 5 6 7 8 9 10 11 12
CREDIT_LEVELS  := pbuf_top pbuf_top_2p
CREDIT_TABLE   := tests/cases/credit_loop.rst
CREDIT_SCRIPT  := tests/cases/credit_loop_table.py
CREDIT_MONITOR := tests/cases/credit_loop_monitor.sv tests/cases/credit_loop_bind.sv
CREDIT_EXTRA_pbuf_top    :=
CREDIT_EXTRA_pbuf_top_2p := tests/cases/notice_queue_bind.sv
CREDIT_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv models/*.sv designs/*.json) $(TB_FILES)

CREDIT_LOGS := $(foreach level,$(CREDIT_LEVELS),$(foreach seed,$(CREDIT_SEEDS), \
                 $(CREDIT_BUILD)/$(level)/verilator_$(seed).log $(CREDIT_BUILD)/$(level)/sim_$(seed).log))

.PHONY: credit-loop credit-loop-broken

credit-loop: $(CREDIT_LOGS) $(CREDIT_SCRIPT)
	python3 $(CREDIT_SCRIPT) --logs $(CREDIT_BUILD) --seeds $(CREDIT_SEEDS) --out $(CREDIT_TABLE)

# $(call credit_rules,LEVEL)
define credit_rules

$(CREDIT_BUILD)/$(1)/credit_loop.f: $(CREDIT_SOURCES) $(CREDIT_MONITOR) $(CREDIT_EXTRA_$(1))
	$(MAKE) --no-print-directory -f tb/sim.mk TB_DESIGN=$(1) TB_BUILD=$(CREDIT_BUILD)/$(1) $(CREDIT_BUILD)/$(1)/pbuf_tb.f
	printf '%s\n' $$$$(cat $(CREDIT_BUILD)/$(1)/pbuf_tb.f) $(CREDIT_MONITOR) $(CREDIT_EXTRA_$(1)) > $$@

$(CREDIT_BUILD)/$(1)/verilator/Vpbuf_tb: $(CREDIT_BUILD)/$(1)/credit_loop.f
	verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) -Wno-fatal \
	  --top-module pbuf_tb -Mdir $(CREDIT_BUILD)/$(1)/verilator -f $$< > $(CREDIT_BUILD)/$(1)/verilator_build.log 2>&1 \
	  || (tail -n 40 $(CREDIT_BUILD)/$(1)/verilator_build.log; exit 1)

$(CREDIT_BUILD)/$(1)/verilator_%.log: $(CREDIT_BUILD)/$(1)/verilator/Vpbuf_tb
	$$< +test=workload +seed=$$* > $$@.run 2>&1; echo "- exit $$$$?" >> $$@.run; mv $$@.run $$@

$(CREDIT_BUILD)/$(1)/sim_%.log: $(CREDIT_BUILD)/$(1)/credit_loop.f
	$(call run_sim,$$<,pbuf_tb,$$*,+test=workload +seed=$$*) > $$@.run 2>&1; echo "- exit $$$$?" >> $$@.run; mv $$@.run $$@

endef

$(foreach level,$(CREDIT_LEVELS),$(eval $(call credit_rules,$(level))))

# Bad inputs, each of which must fail: a monitor that takes cells only in
# even mc_clk cycles, so credits outnumber the cells it holds, and the table
# script on logs where one run lost its monitor line
CREDIT_BROKEN := $(CREDIT_BUILD)/broken

credit-loop-broken: $(CREDIT_LOGS) $(CREDIT_BUILD)/pbuf_top_2p/credit_loop.f
	rm -rf $(CREDIT_BROKEN) && mkdir -p $(CREDIT_BROKEN)/logs
	sed 's/if (mcr_valid === 1.b1) begin/if (mcr_valid === 1'"'"'b1 \&\& cycle % 2 == 0) begin/' \
	  tests/cases/credit_loop_monitor.sv > $(CREDIT_BROKEN)/credit_loop_monitor_even.sv
	! cmp -s tests/cases/credit_loop_monitor.sv $(CREDIT_BROKEN)/credit_loop_monitor_even.sv \
	  || { echo "credit-loop-broken: monitor edit not applied"; exit 1; }
	sed 's#^tests/cases/credit_loop_monitor.sv$$#$(CREDIT_BROKEN)/credit_loop_monitor_even.sv#' \
	  $(CREDIT_BUILD)/pbuf_top_2p/credit_loop.f > $(CREDIT_BROKEN)/credit_loop.f
	$(call run_sim,$(CREDIT_BROKEN)/credit_loop.f,pbuf_tb,1,+test=workload +seed=1) > $(CREDIT_BROKEN)/monitor.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'with no cell open' $(CREDIT_BROKEN)/monitor.log; then \
	    echo "credit-loop-broken: FAIL, the monitor took a broken count (exit $$status)"; exit 1; fi; \
	  echo "monitor: failed as expected (exit $$status): $$(grep -m1 'with no cell open' $(CREDIT_BROKEN)/monitor.log)"
	for level in $(CREDIT_LEVELS); do \
	  mkdir -p $(CREDIT_BROKEN)/logs/$$level && cp $(CREDIT_BUILD)/$$level/*_[0-9]*.log $(CREDIT_BROKEN)/logs/$$level/; \
	done
	sed -i '/^- credit loop:/d' $(CREDIT_BROKEN)/logs/pbuf_top_2p/sim_3.log
	python3 $(CREDIT_SCRIPT) --logs $(CREDIT_BROKEN)/logs --seeds $(CREDIT_SEEDS) --out $(CREDIT_BROKEN)/table.rst \
	  > $(CREDIT_BROKEN)/table.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ -e $(CREDIT_BROKEN)/table.rst ]; then \
	    echo "credit-loop-broken: FAIL, the table script took a log without its monitor line"; exit 1; fi; \
	  echo "table script: failed as expected (exit $$status): $$(head -n 1 $(CREDIT_BROKEN)/table.log)"
