# ============================================================================
# checks.mk : the project's own sign-off checks for every level
# ============================================================================

include tools/tools.mk

CHECK_LEVELS := pbuf_cluster pbuf_top pbuf_top_2p

# Levels that place the partition eight times. Both are module pbuf_top.
CHECK_TOPS := pbuf_top pbuf_top_2p

# Stage of each level's database that the checks read. The partition copies in each top's flat timing and scan
# shift come from CHECK_STAGE_pbuf_cluster.
CHECK_STAGE_pbuf_cluster ?= 7_final
CHECK_STAGE_pbuf_top     ?= 7_final
CHECK_STAGE_pbuf_top_2p  ?= 7_final
CHECK_THREADS            := 4
CHECK_SEED               ?= 1

CHECK_NAMES_LEVEL := hold_buffers flat_timing slvt_share utilization scan_shift clock_slew
CHECK_TARGETS     := $(foreach level,$(CHECK_LEVELS),$(foreach check,$(CHECK_NAMES_LEVEL),own-check-$(check)-$(level))) \
                     own-check-reset_xsim $(if $(filter pbuf_top_2p,$(CHECK_LEVELS)),own-check-reset_xsim-pbuf_top_2p \
                     own-check-pool_power-pbuf_top_2p)

.PHONY: own-checks $(CHECK_TARGETS) $(foreach level,$(CHECK_LEVELS),own-check-netlist-$(level)) \
        own-check-reset_xsim-pbuf_top_2p own-check-pool_power-pbuf_top_2p

# Every check runs, also after one fails, and the target fails if any did. The checks read what the flow built
# and never start the flow: a missing database, netlist or SPEF fails the check that needs it. An N/A line is
# counted apart and never as a pass.
own-checks:
	@rm -f $(foreach level,$(CHECK_LEVELS),build/$(level)/checks/*.result) build/checks/*.result
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS); status=$$?; \
	results="$$(cat $(foreach level,$(CHECK_LEVELS),build/$(level)/checks/*.result) build/checks/*.result 2>/dev/null)"; \
	listed="$$(grep -l '^MISS' $(foreach level,$(CHECK_LEVELS),build/$(level)/checks/*.result) build/checks/*.result 2>/dev/null \
	    | xargs -r cat | grep -c '^FAIL')"; \
	echo "own-checks: $$(echo "$$results" | grep -c '^PASS') result lines pass, $$(echo "$$results" | grep -c '^N/A') N/A, $$(echo "$$results" | grep -c '^FAIL') fail, $$listed of them listed misses"; \
	exit $$status

# A check passes when its command ended well and its log holds a result line and no FAIL line. The result lines
# are kept in RESULT either way, and a check that ends badly without a FAIL line gets one. A check whose every
# FAIL line names a level and check listed in CHECK_MISSES ends as a listed miss, with a MISS line.
CHECK_MISSES := signoff/checks/misses

# $(call check_run,COMMAND,LOG,RESULT)
define check_run
	@rm -f $(3)
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL\|^N/A' $(2) > $(3); cat $(3); \
	if [ ! -s $(3) ]; then \
	    tail -20 $(2); echo "FAIL $(notdir $(basename $(3))): no result line in $(2), exit status $$status" | tee $(3); exit 1; \
	fi; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(3); then \
	    grep -q '^FAIL' $(3) || echo "FAIL $(notdir $(basename $(3))): exit status $$status" | tee -a $(3); \
	    unlisted=$$(grep '^FAIL' $(3) | while read -r verdict check level rest; do \
	        level=$${level%:}; \
	        grep -q "^$$level[[:space:]][[:space:]]*$$check[[:space:]]" $(CHECK_MISSES) || echo "$$check $$level"; \
	    done); \
	    [ -z "$$unlisted" ] || exit 1; \
	    echo "MISS $(notdir $(basename $(3))): every FAIL line is listed in $(CHECK_MISSES)" | tee -a $(3); \
	fi
endef

# ----------------------------------------------------------------------------
# Inputs of a level's checks
# ----------------------------------------------------------------------------

# Netlist and parasitics of a stage: the flow's own after routing, else written from the stage's database with
# parasitics estimated from its placement
check_netlist = $(if $(filter 7_final,$(CHECK_STAGE_$(1))),build/$(1)/7_final.v,build/$(1)/checks/$(CHECK_STAGE_$(1)).v)

# Kit cell models from Liberty, at the slow corner. The clock gate has no logic there and takes its model from
# models/.
SCAN_CELLS   := build/checks/scan_cells.v
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(SCAN_CELLS): signoff/checks/checks.mk
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@" > build/checks/scan_cells.log 2>&1 \
	    || { tail -20 build/checks/scan_cells.log; exit 1; }

SCAN_MODELS_pbuf_cluster := models/ICGx1_ASAP7_75t_R.sv
SCAN_MODELS_pbuf_top     := models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv \
                            models/fakeregfile_64x64.sv
SCAN_MODELS_pbuf_top_2p  := models/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_L.sv models/fakeram7_256x32.sv \
                            models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv

# Scan benches. The derivative's bench is the top's, under its own module and result name.
SCAN_BENCH_pbuf_cluster := tests/cases/pbuf_cluster_scan_tb.sv
SCAN_BENCH_pbuf_top     := tests/cases/pbuf_top_scan_tb.sv
SCAN_BENCH_pbuf_top_2p  := tests/cases/pbuf_top_scan_tb.sv tests/cases/pbuf_top_2p_scan_tb.sv

# ----------------------------------------------------------------------------
# Checks of each level
# ----------------------------------------------------------------------------

# $(call level_checks,LEVEL)
define level_checks

own-check-netlist-$(1): TOOL_THREADS = $(CHECK_THREADS)
own-check-netlist-$(1):
	$$(if $$(filter 7_final,$$(CHECK_STAGE_$(1))),@true,$$(call run_layout,$(1),signoff/checks/level_netlist.tcl,build/$(1)/checks/level_netlist.log,STAGE=$$(CHECK_STAGE_$(1))))

own-check-hold_buffers-$(1):
	$$(call check_run,$$(call layout_command,$(1),signoff/checks/hold_buffers.tcl,$(CHECK_THREADS),STAGE=$$(CHECK_STAGE_$(1))),build/$(1)/checks/hold_buffers.log,build/$(1)/checks/hold_buffers.result)

# A top's session links every partition copy from the partition's netlist
own-check-flat_timing-$(1): own-check-netlist-$(1) $$(if $$(filter $(CHECK_TOPS),$(1)),own-check-netlist-pbuf_cluster)
	$$(call check_run,$$(call layout_command,$(1),signoff/checks/flat_timing.tcl,$(CHECK_THREADS),STAGE=$$(CHECK_STAGE_$(1)) PARTITION_STAGE=$$(CHECK_STAGE_pbuf_cluster)),build/$(1)/checks/flat_timing.log,build/$(1)/checks/flat_timing.result)

own-check-slvt_share-$(1): own-check-netlist-$(1)
	$$(call check_run,python3 signoff/checks/slvt_share.py $(1) $$(CHECK_STAGE_$(1)) $$(call check_netlist,$(1)),build/$(1)/checks/slvt_share.log,build/$(1)/checks/slvt_share.result)

own-check-utilization-$(1):
	$$(call check_run,python3 signoff/checks/utilization.py $(1) $$(CHECK_STAGE_$(1)),build/$(1)/checks/utilization.log,build/$(1)/checks/utilization.result)

# Slew at every pin of the clock network at every corner in both modes, on the extracted layout or, before
# routing, on the stage's estimate
own-check-clock_slew-$(1): own-check-netlist-$(1)
	$$(call check_run,python3 signoff/checks/clock_slew.py $(1) $$(CHECK_STAGE_$(1)) '$$(call layout_command,$(1),signoff/checks/clock_slew.tcl,$(CHECK_THREADS),STAGE=$$(CHECK_STAGE_$(1)))',build/$(1)/checks/clock_slew.log,build/$(1)/checks/clock_slew.result)

# Chains are traced in the netlists, then a pattern is shifted through all of them in Verilator
own-check-scan_shift-$(1): own-check-netlist-$(1) $$(if $$(filter $(CHECK_TOPS),$(1)),own-check-netlist-pbuf_cluster) $(SCAN_CELLS)
	@rm -rf build/$(1)/checks/scan_verilator
	$$(call check_run,{ python3 signoff/checks/scan_chains.py $(1) $$(call check_netlist,$(1)) build/$(1)/checks/scan_chains_pkg.sv $$(if $$(filter $(CHECK_TOPS),$(1)),$$(call check_netlist,pbuf_cluster)) && \
	    verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	        --x-initial unique --x-assign unique --top-module $(1)_scan_tb -Mdir build/$(1)/checks/scan_verilator \
	        $(SCAN_CELLS) $$(SCAN_MODELS_$(1)) $$(if $$(filter $(CHECK_TOPS),$(1)),$$(call check_netlist,pbuf_cluster)) \
	        $$(call check_netlist,$(1)) build/$(1)/checks/scan_chains_pkg.sv tests/cases/scan_flush_check.sv \
	        $$(SCAN_BENCH_$(1)) > build/$(1)/checks/scan_verilator.log 2>&1 && \
	    build/$(1)/checks/scan_verilator/V$(1)_scan_tb +verilator+rand+reset+2 +verilator+seed+$(CHECK_SEED); },build/$(1)/checks/scan_shift.log,build/$(1)/checks/scan_shift.result)

endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

# ----------------------------------------------------------------------------
# Checks of the design as a whole
# ----------------------------------------------------------------------------

# Four-state run of the top's RTL, the partitions' included, from an unknown start
RESET_XSIM_FILES := rtl/pbuf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard models/*.sv)) \
                    $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/top/*.sv)) tests/cases/pbuf_reset_xsim_tb.sv

own-check-reset_xsim:
	@mkdir -p build/checks
	@printf '%s\n' $(RESET_XSIM_FILES) > build/checks/reset_xsim.f
	$(call check_run,$(call run_sim,build/checks/reset_xsim.f,pbuf_reset_xsim_tb,$(CHECK_SEED),),build/checks/reset_xsim.log,build/checks/reset_xsim.result)

# The derivative's RTL is the list that the flow synthesizes, from its design description, with every model but
# the base pool's. Its bench is the top's under its own result name.
RESET_XSIM_FILES_pbuf_top_2p = $(SOURCES_pbuf_top_2p) $(filter-out models/fakeram_256x64.sv,$(sort $(wildcard models/*.sv))) \
                               tests/cases/pbuf_reset_xsim_tb.sv tests/cases/pbuf_top_2p_reset_xsim_tb.sv

own-check-reset_xsim-pbuf_top_2p:
	@mkdir -p build/pbuf_top_2p/checks
	@printf '%s\n' $(RESET_XSIM_FILES_pbuf_top_2p) > build/pbuf_top_2p/checks/reset_xsim.f
	$(call check_run,$(call run_sim,build/pbuf_top_2p/checks/reset_xsim.f,pbuf_top_2p_reset_xsim_tb,$(CHECK_SEED),),build/pbuf_top_2p/checks/reset_xsim.log,build/pbuf_top_2p/checks/reset_xsim.result)

# The derivative's gated pool power, from its sign-off run's per-instance power and figures
POOL_POWER_RUN ?= build/signoff/pbuf_top_2p

own-check-pool_power-pbuf_top_2p:
	$(call check_run,python3 signoff/checks/pool_power.py pbuf_top_2p $(POOL_POWER_RUN),build/pbuf_top_2p/checks/pool_power.log,build/pbuf_top_2p/checks/pool_power.result)
