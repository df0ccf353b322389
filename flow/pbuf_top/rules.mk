# ============================================================================
# rules.mk : top-only rules, early views, placement trial, clock trees
# ============================================================================

# Views of the placed partition let the top be laid out before the partition is finished. Its clock tree is not
# built yet, so these views carry no insertion delay. The rule reads the partition's database as it stands and
# never rebuilds it, because the partition's own flow owns that folder.
EARLY_VIEW_DIR     := build/pbuf_top_views

.PHONY: early_views

# $(call run_view,CORNER)
run_view = $(call run_layout,pbuf_cluster,flow/pbuf_top/views.tcl,$(EARLY_VIEW_DIR)/views_$(1).log,VIEW_CORNER=$(1) VIEW_DIR=$(EARLY_VIEW_DIR))

early_views:
	test -f build/pbuf_cluster/4_place.odb
	$(call run_view,slow)
	$(call run_view,typical)
	$(call run_view,fast)

# The placement regions are made at the start of the placement stage
build/pbuf_top/4_place.odb build/pbuf_top/4_place.def build/pbuf_top/4_place.v: flow/pbuf_top/regions.tcl

# The top is laid out on the partition's hand-off views: its abstract from the floorplan on, its timing views
# from placement on
PARTITION_VIEWS := $(foreach corner,slow typical fast,build/pbuf_cluster/pbuf_cluster_$(corner).lib)

build/pbuf_top/2_floorplan.odb build/pbuf_top/2_floorplan.def: build/pbuf_cluster/pbuf_cluster.lef
build/pbuf_top/4_place.odb build/pbuf_top/4_place.def build/pbuf_top/4_place.v: $(PARTITION_VIEWS)

# Global route on a copy of the placement, to judge it by paths and congestion
.PHONY: place_trial

place_trial: build/pbuf_top/4_place.odb flow/pbuf_top/place_trial.tcl
	$(call run_layout,pbuf_top,flow/pbuf_top/place_trial.tcl,build/pbuf_top/logs/4_place_trial.log)

# The top's clock trees: functional trees with early SRAM clock pins, then the scan clock trunk and the
# shift-mode balance of each domain. Repair of both modes follows in the common stage.
build/pbuf_top/5_0_trees.odb: build/pbuf_top/4_place.odb flow/pbuf_top/cts.tcl flow/scripts/checks.tcl \
		$(call STAGE_SCRIPTS,pbuf_top) constraints/pbuf_top.func.sdc
	$(call run_layout,pbuf_top,flow/pbuf_top/cts.tcl,build/pbuf_top/logs/5_0_trees.log)

build/pbuf_top/5_1_cts.odb: build/pbuf_top/5_0_trees.odb flow/pbuf_top/cts_shift.tcl flow/scripts/scan.tcl \
		$(call STAGE_SCRIPTS,pbuf_top) constraints/pbuf_top.shift.sdc
	$(call run_layout,pbuf_top,flow/pbuf_top/cts_shift.tcl,build/pbuf_top/logs/5_1_cts_shift.log)

# Global route places each partition's port_clk pin in shift again, and the final layout is held to the
# partition's window
build/pbuf_top/6_1_groute.odb: flow/pbuf_top/shift_balance.tcl flow/pbuf_top/shift_offsets.tcl

build/pbuf_top/reports/7_final_shift_offsets.rpt: build/pbuf_top/7_final.odb flow/pbuf_top/shift_check.tcl \
		flow/pbuf_top/shift_offsets.tcl $(call STAGE_SCRIPTS,pbuf_top) constraints/pbuf_top.shift.sdc
	$(call run_layout,pbuf_top,flow/pbuf_top/shift_check.tcl,build/pbuf_top/logs/7_shift_check.log)

build/pbuf_top/7_final.gds: build/pbuf_top/reports/7_final_shift_offsets.rpt
