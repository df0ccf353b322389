# ============================================================================
# tools.mk : tool invocations for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH       ?= gatesyn
LAYOUT      ?= laypnr
SYNTH_TCL   := tools/synth.tcl
TOOL_THREADS = 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synth,TOP,NETLIST,REPORTS,SDC,EXTRA WORDS,SOURCES)
define run_synth
	mkdir -p $(dir $(2)) $(3)
	$(SYNTH) --run-record $(3)/synth.run.json $(SYNTH_TCL) -top $(1) -netlist $(2) -reports $(3) -sdc $(4) \
	    $(5) $(6) > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Settings in the router's own commands, which the floorplan stage sources and the database keeps, and flow
# steps in its own commands, which every stage may call
LAYOUT_SETTINGS := tools/layout_settings.tcl
LAYOUT_HOOKS    := tools/layout_hooks.tcl

# $(call run_layout,LEVEL,SCRIPT,LOG[,VARIABLES])
define run_layout
	mkdir -p $(dir $(3))
	$(4) LEVEL=$(1) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -threads $(TOOL_THREADS) \
	    -exit $(2) > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
endef

# The same command line for a caller that keeps the log and the exit status itself
# $(call layout_command,LEVEL,SCRIPT,THREADS[,VARIABLES])
define layout_command
$(4) LEVEL=$(1) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -threads $(3) -exit $(2)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call run_sim,FILELIST,TOP,SEED,PLUSARGS)
define run_sim
poppy sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# The simulator reports each failed assertion on two lines: the source line,
# then the time in ps and the scope. Both give shell text for a recipe.
# $(call sim_assertion_failures,LOG) counts the failed assertions of a log
sim_assertion_failures = $$(grep -c '\[ProcAssertFail\]' $(1))

# $(call sim_first_assertion_time,LOG,FILE) gives the time in ps of the first failed assertion of FILE
sim_first_assertion_time = $$(grep -A1 '$(2):[0-9]*: \[ProcAssertFail\]' $(1) | sed -n 's/.*Time: \([0-9]*\) .*/\1/p' | head -n 1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK       ?= eqcheck
EQCHECK_WALL  := 1800
EQCHECK_LIBS  := $(foreach vt,RVT LVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# The checker refuses paths through a symbolic link and inputs in its working folder, so the job runs in the
# build folder's real path with its inputs one folder below. The reference and a copy of the netlist both lose
# the scan outputs, and scan_en and test_mode are held at 0, so the functional logic is compared. Registers are
# compared free (mode replace), since not every register of the layout netlist pairs by name. With two clocks the
# guard against pulses on clocks and crossings cannot be kept (control_rule off). Only exit 0 passes.
# A level whose module keeps another level's name gives that name as MODULE.
# $(call run_equiv,LEVEL,NETLIST,SOURCES,HINTS,CLOCKS[,MODULE])
define run_equiv
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in/lib
	for library in $(EQCHECK_LIBS); do \
	    zcat -f $(PLATFORM_DIR)/lib/NLDM/$$library > build/$(1)/eqcheck/in/lib/$${library%.gz}; \
	done
	cp -r $(4) build/$(1)/eqcheck/in/hints
	$(SYNTH) ref --top $(or $(6),$(1)) $(foreach library,$(EQCHECK_LIBS),--lib build/$(1)/eqcheck/in/lib/$(library:.gz=)) \
	    --remove-port scan_out --findings build/$(1)/eqcheck/in/ref.findings -o build/$(1)/eqcheck/in/ref.v $(3) \
	    > build/$(1)/eqcheck/ref.log 2>&1 || { tail -20 build/$(1)/eqcheck/ref.log; exit 1; }
	python3 tools/remove_ports.py $(2) build/$(1)/eqcheck/in/netlist.v scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(or $(6),$(1))'"; \
	  echo "verilog_design2_top: '$(or $(6),$(1))'"; \
	  printf "liberty_files: ["; printf "'in/lib/%s', " $(EQCHECK_LIBS:.gz=) | sed 's/, $$//'; echo "]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  printf "clock: ["; printf "'%s', " $(5) | sed 's/, $$//'; echo "]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > build/$(1)/eqcheck/job.yaml
	cd $$(readlink -f build/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -15 run.log; [ $$status -eq 0 ] || { echo "eqcheck: exit $$status, not a pass"; exit 1; }
endef
