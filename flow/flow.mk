# ============================================================================
# flow.mk : synthesis and layout stages per level
# ============================================================================

LEVEL ?= pbuf_cluster

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

COMMON_SOURCES  := rtl/pbuf_pkg.sv $(wildcard rtl/common/*.sv)
CLUSTER_SOURCES := $(wildcard rtl/cluster/*.sv)
TOP_SOURCES     := $(wildcard rtl/top/*.sv)

SOURCES_pbuf_cluster := $(COMMON_SOURCES) $(CLUSTER_SOURCES)
SOURCES_pbuf_top     := $(COMMON_SOURCES) $(CLUSTER_SOURCES) $(TOP_SOURCES)

# The two-port pool top takes the files of its design description, under the base top's module name
SOURCES_pbuf_top_2p := $(shell python3 -c 'import glob, json, sys; \
                         print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] \
                                        for name in sorted(glob.glob(pattern))))' designs/pbuf_top_2p.json)
MODULE_pbuf_top_2p  := pbuf_top

# The top's own netlist holds each partition as a black box
SYNTH_WORDS_pbuf_top    := -blackbox pbuf_cluster
SYNTH_WORDS_pbuf_top_2p := -blackbox pbuf_cluster -liberty $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# QUEUES=N on the command line sizes the partition without touching the RTL
SYNTH_WORDS = $(SYNTH_WORDS_$(1)) $(if $(QUEUES),-parameter QUEUES=$(QUEUES))

STAGE_SCRIPTS = flow/scripts/load.tcl flow/$(1)/settings.tcl

VIEW_CORNERS := slow typical fast

# Timing and clock reports of a stage in both modes
# $(call run_report,LEVEL,STAGE)
define run_report
	$(call run_layout,$(1),flow/scripts/report.tcl,build/$(1)/logs/$(2)_report_func.log,STAGE=$(2) MODE=func)
	$(call run_layout,$(1),flow/scripts/report.tcl,build/$(1)/logs/$(2)_report_shift.log,STAGE=$(2) MODE=shift)
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts route final views check_floorplan

synth:     build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn:       build/$(LEVEL)/3_pdn.odb
place:     build/$(LEVEL)/4_place.odb
cts:       build/$(LEVEL)/5_cts.odb
route:     build/$(LEVEL)/6_route.odb
final:     build/$(LEVEL)/7_final.gds
views:     build/$(LEVEL)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),build/$(LEVEL)/$(LEVEL)_$(corner).lib)

.SECONDEXPANSION:

# Each stage's database stays, also where a later stage fails, so that a run restarts from the stage that changed
.PRECIOUS: build/%/5_1_cts.odb build/%/6_1_groute.odb build/%/6_3_eco.odb build/%/7_final.def \
           build/$(LEVEL)/$(LEVEL)_%.lib

build/%/1_synth.v: $$(SOURCES_$$*) constraints/%.func.sdc $(SYNTH_TCL)
	$(call run_synth,$(or $(MODULE_$*),$*),$@,build/$*/reports,constraints/$*.func.sdc,$(call SYNTH_WORDS,$*),$(SOURCES_$*))

build/%/2_floorplan.odb build/%/2_floorplan.def: build/%/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan.tcl \
		flow/%/floorplan.tcl $$(call STAGE_SCRIPTS,$$*) $(LAYOUT_SETTINGS)
	$(call run_layout,$*,flow/scripts/floorplan.tcl,build/$*/logs/2_floorplan.log)

build/%/3_pdn.odb build/%/3_pdn.def: build/%/2_floorplan.odb flow/scripts/pdn.tcl flow/%/pdn.tcl $$(call STAGE_SCRIPTS,$$*)
	$(call run_layout,$*,flow/scripts/pdn.tcl,build/$*/logs/3_pdn.log)

build/%/4_place.odb build/%/4_place.def build/%/4_place.v: build/%/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan.tcl \
		flow/scripts/checks.tcl $$(call STAGE_SCRIPTS,$$*) constraints/%.func.sdc
	$(call run_layout,$*,flow/scripts/place.tcl,build/$*/logs/4_place.log)

# The trees, then repair of both modes on them
build/%/5_1_cts.odb: build/%/4_place.odb flow/scripts/cts.tcl flow/scripts/checks.tcl $$(call STAGE_SCRIPTS,$$*) \
		constraints/%.func.sdc
	$(call run_layout,$*,flow/scripts/cts.tcl,build/$*/logs/5_1_cts.log)

build/%/5_cts.odb build/%/5_cts.def: build/%/5_1_cts.odb flow/scripts/cts_repair.tcl flow/scripts/report.tcl \
		$$(call STAGE_SCRIPTS,$$*) constraints/%.func.sdc constraints/%.shift.sdc
	$(call run_layout,$*,flow/scripts/cts_repair.tcl,build/$*/logs/5_2_cts_repair.log)
	$(call run_report,$*,5_cts)

# Global route with repair of both modes, then detailed route and fill
build/%/6_1_groute.odb: build/%/5_cts.odb flow/scripts/groute.tcl flow/scripts/checks.tcl flow/scripts/report.tcl \
		$$(call STAGE_SCRIPTS,$$*) constraints/%.func.sdc constraints/%.shift.sdc
	$(call run_layout,$*,flow/scripts/groute.tcl,build/$*/logs/6_1_groute.log)
	$(call run_report,$*,6_1_groute)

build/%/6_route.odb: build/%/6_1_groute.odb flow/scripts/route.tcl flow/scripts/checks.tcl $$(call STAGE_SCRIPTS,$$*)
	$(call run_layout,$*,flow/scripts/route.tcl,build/$*/logs/6_2_route.log)

# Repair of the last misses on the extracted wires
build/%/6_3_eco.odb: build/%/6_route.odb flow/scripts/eco.tcl flow/scripts/clock_wires.tcl flow/scripts/checks.tcl $$(call STAGE_SCRIPTS,$$*) \
		$(LAYOUT_HOOKS) constraints/%.func.sdc constraints/%.shift.sdc
	$(call run_layout,$*,flow/scripts/eco.tcl,build/$*/logs/6_3_eco.log)

# Final database, netlist and parasitics, then its timing in both modes
build/%/7_final.odb build/%/7_final.def build/%/7_final.v: build/%/6_3_eco.odb flow/scripts/final.tcl \
		flow/scripts/report.tcl $$(call STAGE_SCRIPTS,$$*)
	$(call run_layout,$*,flow/scripts/final.tcl,build/$*/logs/7_final.log)
	$(call run_report,$*,7_final)

# The GDS takes the kit's cell layouts in place of the DEF's empty cells
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_pbuf_top := $(foreach master,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(master).lef) \
                       build/pbuf_cluster/pbuf_cluster.lef
MACRO_LEFS_pbuf_top_2p := $(foreach master,fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(master).lef) \
                          build/pbuf_cluster/pbuf_cluster.lef

# The top takes the partition's GDS too. The kit's SRAMs have an abstract and no layout, so they stay empty.
GDS_BLOCKS_pbuf_top := build/pbuf_cluster/7_final.gds
GDS_EMPTY_pbuf_top  := fakeram* fakeregfile*

GDS_BLOCKS_pbuf_top_2p := build/pbuf_cluster/7_final.gds
GDS_EMPTY_pbuf_top_2p  := fakeram* fakeregfile*

build/%/7_final.gds: build/%/7_final.def flow/scripts/gds.py $$(GDS_BLOCKS_$$*)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds.py -rd def_file=$< -rd gds_file=$@ \
	    -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS) $(MACRO_LEFS_$*)" \
	    -rd cell_gds_files="$(GDS_CELL_GDS) $(GDS_BLOCKS_$*)" -rd empty_cells="$(GDS_EMPTY_$*)" \
	    > build/$*/logs/7_gds.log 2>&1 || { tail -20 build/$*/logs/7_gds.log; exit 1; }

# Hand-off views, one corner a session; the abstract comes with the slow one. The top's session reads the
# partition's view of the same corner.
VIEW_BLOCKS_pbuf_top := build/pbuf_cluster/pbuf_cluster_@.lib build/pbuf_cluster/pbuf_cluster.lef

build/%.lef: build/%_slow.lib ;

build/$(LEVEL)/$(LEVEL)_%.lib: build/$(LEVEL)/7_final.odb build/$(LEVEL)/7_final_%.spef flow/scripts/views.tcl \
		flow/scripts/liberty.tcl $(call STAGE_SCRIPTS,$(LEVEL)) constraints/$(LEVEL).func.sdc \
		$$(subst @,$$*,$$(VIEW_BLOCKS_$(LEVEL)))
	$(call run_layout,$(LEVEL),flow/scripts/views.tcl,build/$(LEVEL)/logs/8_views_$*.log,CORNER=$*)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_floorplan: build/$(LEVEL)/4_place.odb
	$(call run_layout,$(LEVEL),flow/check_floorplan.tcl,build/$(LEVEL)/logs/check_floorplan.log)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The netlist of the last stage run in CI, or EQUIV_STAGE=7_final for the routed one
EQUIV_STAGE ?= 4_place

CLOCKS_pbuf_cluster := core_clk port_clk
CLOCKS_pbuf_top_2p  := core_clk mc_clk pclk port_clk

.PHONY: equiv

equiv: build/$(LEVEL)/$(EQUIV_STAGE).v
	$(call run_equiv,$(LEVEL),$<,$(SOURCES_$(LEVEL)),build/$(LEVEL)/reports/stages,$(CLOCKS_$(LEVEL)),$(MODULE_$(LEVEL)))

-include flow/pbuf_top/rules.mk
-include flow/pbuf_top_2p/rules.mk

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_pbuf_top             := doc/layout_top.png
PICTURE_pbuf_top_2p          := doc/layout_top_2p.png
PICTURE_pbuf_cluster         := doc/layout_cluster.png
PICTURE_OPTIONS_pbuf_cluster := -rd by_module=1 -rd pin_names=1

.PHONY: picture

picture: build/$(LEVEL)/7_final.def flow/scripts/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/scripts/picture.py -rd def_file=$< \
	    -rd lef_files="$(GDS_LEFS) $(MACRO_LEFS_$(LEVEL))" -rd memory_cells="fakeram* fakeregfile*" \
	    -rd picture=$(PICTURE_$(LEVEL)) $(PICTURE_OPTIONS_$(LEVEL)) \
	    > build/$(LEVEL)/logs/picture.log 2>&1 || { tail -20 build/$(LEVEL)/logs/picture.log; exit 1; }
