# ============================================================================
# rules.mk : two-port pool top rules, on the base top's stage scripts
# ============================================================================

# Layout runs of this level take six threads, so that it can be built beside the base top. The make includes
# that follow set the thread count again, which the override outlasts.
ifeq ($(LEVEL),pbuf_top_2p)
override TOOL_THREADS = 6
endif

# The placement regions are made at the start of the placement stage
build/pbuf_top_2p/4_place.odb build/pbuf_top_2p/4_place.def build/pbuf_top_2p/4_place.v: flow/pbuf_top/regions.tcl \
		flow/pbuf_top/settings.tcl flow/pbuf_top_2p/ties.tcl

# The top is laid out on the partition's hand-off views, as the base top is
build/pbuf_top_2p/2_floorplan.odb build/pbuf_top_2p/2_floorplan.def: build/pbuf_cluster/pbuf_cluster.lef \
		flow/pbuf_top/settings.tcl
build/pbuf_top_2p/4_place.odb build/pbuf_top_2p/4_place.def build/pbuf_top_2p/4_place.v: $(PARTITION_VIEWS)

# Global route on a copy of the placement, to judge it by paths and congestion
.PHONY: place_trial_2p

place_trial_2p: build/pbuf_top_2p/4_place.odb flow/pbuf_top/place_trial.tcl flow/pbuf_top_2p/place_trial.tcl
	$(call run_layout,pbuf_top_2p,flow/pbuf_top_2p/place_trial.tcl,build/pbuf_top_2p/logs/4_place_trial.log)

# The base top's clock trees: functional trees with early macro clock pins, the pool columns' gated branches,
# then the scan clock trunk and the shift-mode balance of each domain
build/pbuf_top_2p/5_0_trees.odb: build/pbuf_top_2p/4_place.odb flow/pbuf_top/cts.tcl flow/scripts/checks.tcl \
		$(call STAGE_SCRIPTS,pbuf_top_2p) flow/pbuf_top/settings.tcl constraints/pbuf_top_2p.func.sdc \
		flow/pbuf_top_2p/pool_clocks_off.tcl flow/pbuf_top_2p/pool_clock_tree.tcl
	$(call run_layout,pbuf_top_2p,flow/pbuf_top/cts.tcl,build/pbuf_top_2p/logs/5_0_trees.log)

build/pbuf_top_2p/5_1_cts.odb: build/pbuf_top_2p/5_0_trees.odb flow/pbuf_top/cts_shift.tcl flow/scripts/scan.tcl \
		$(call STAGE_SCRIPTS,pbuf_top_2p) flow/pbuf_top/settings.tcl constraints/pbuf_top_2p.shift.sdc
	$(call run_layout,pbuf_top_2p,flow/pbuf_top/cts_shift.tcl,build/pbuf_top_2p/logs/5_1_cts_shift.log)

build/pbuf_top_2p/6_1_groute.odb: flow/pbuf_top/shift_balance.tcl flow/pbuf_top/shift_offsets.tcl

build/pbuf_top_2p/reports/7_final_shift_offsets.rpt: build/pbuf_top_2p/7_final.odb flow/pbuf_top/shift_check.tcl \
		flow/pbuf_top/shift_offsets.tcl $(call STAGE_SCRIPTS,pbuf_top_2p) constraints/pbuf_top_2p.shift.sdc
	$(call run_layout,pbuf_top_2p,flow/pbuf_top/shift_check.tcl,build/pbuf_top_2p/logs/7_shift_check.log)

build/pbuf_top_2p/7_final.gds: build/pbuf_top_2p/reports/7_final_shift_offsets.rpt
