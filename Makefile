# ============================================================================
# Makefile : build, test and sign-off of Sarzana-PBUF
# ============================================================================

include flow/flow.mk
include tb/sim.mk
include tests/cases/notice_fill.mk
include tests/cases/scan_exit.mk
include tests/cases/return_port.mk
include tests/cases/read_slots.mk
include tests/cases/staging_discard.mk
include formal/model.mk
include formal/fetch_seq/fetch_seq.mk
include formal/return_repeat/return_repeat.mk
include formal/notice_hold/notice_hold.mk
include formal/pool_gating/pool_gating.mk
include formal/reset_pulse/reset_pulse.mk
include formal/apb_response/apb_response.mk
-include signoff/checks/checks.mk

.DEFAULT_GOAL := all

.PHONY: all handoff signoff ci doc

# ----------------------------------------------------------------------------
# Layout of every level, partition first
# ----------------------------------------------------------------------------

# The two tops share no build files, so they are laid out side by side once the partition's views exist. Each
# level's stages still run one after another, in the same order as on their own.
TOP_LEVELS := pbuf_top pbuf_top_2p

.PHONY: tops top-views $(addprefix top-,$(TOP_LEVELS)) $(addprefix top-views-,$(TOP_LEVELS))

all:
	$(MAKE) LEVEL=pbuf_cluster final views
	$(MAKE) -j2 tops

tops: $(addprefix top-,$(TOP_LEVELS))

$(addprefix top-,$(TOP_LEVELS)): top-%:
	$(MAKE) -j1 LEVEL=$* final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF        := build/handoff
HANDOFF_WORK   := build/handoff_work
HANDOFF_LEVELS := pbuf_cluster pbuf_top pbuf_top_2p
HANDOFF_MODES  := func shift

.PHONY: handoff-files

# Every file of a level's hand-off
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc $(foreach corner,$(VIEW_CORNERS),.$(mode).$(corner).sdc))) \
                $(HANDOFF)/$(1)/$(1).hold_buffers.rpt

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff: all
	$(MAKE) -j2 top-views
	$(MAKE) handoff-files
	@for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

handoff-files: $(HANDOFF_FILES)

top-views: $(addprefix top-views-,$(TOP_LEVELS))

$(addprefix top-views-,$(TOP_LEVELS)): top-views-%:
	$(MAKE) -j1 LEVEL=$* views

# A resolved copy of a mode's constraints is written, moved by the clock reconvergence credit, and checked
# against the source's slack at every port
# $(call resolve_step,LEVEL,MODE,CORNER,STEP)
resolve_step = $(call run_layout,$(1),flow/scripts/resolve_constraints.tcl,$(HANDOFF_WORK)/$(1)/$(2).$(3).$(4).log,\
                   CORNER=$(3) MODE=$(2) RESOLVE_STEP=$(4) RESOLVED_SDC=$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc)

RESOLVE_INPUTS_pbuf_top    = build/pbuf_cluster/pbuf_cluster_$(1).lib
RESOLVE_INPUTS_pbuf_top_2p = build/pbuf_cluster/pbuf_cluster_$(1).lib

# $(call handoff_rules,LEVEL)
define handoff_rules

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/7_final.gds
	mkdir -p $$(dir $$@) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/$(1).lef
	mkdir -p $$(dir $$@) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/7_final.v
	mkdir -p $$(dir $$@) && cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	mkdir -p $$(dir $$@) && cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/7_final_%.spef
	mkdir -p $$(dir $$@) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(dir $$@) && cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),
$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc: build/$(1)/7_final.odb build/$(1)/7_final_$(corner).spef \
		constraints/$(1).$(mode).sdc flow/scripts/resolve_constraints.tcl $(call RESOLVE_INPUTS_$(1),$(corner))
	mkdir -p $(HANDOFF_WORK)/$(1) $$(dir $$@)
	$(call resolve_step,$(1),$(mode),$(corner),write)
	$(call resolve_step,$(1),$(mode),$(corner),adjust)
	$(call resolve_step,$(1),$(mode),$(corner),check)
	@grep -h '^PASS' $(HANDOFF_WORK)/$(1)/$(mode).$(corner).check.log
	cp $(HANDOFF_WORK)/$(1)/$(1).$(mode).$(corner).sdc $$@
))

# The project's own hold-buffer check writes the report. A level over its budget still gets its report, with
# the check's result line at the end, and a check that ends without a report fails the hand-off.
$(HANDOFF)/$(1)/$(1).hold_buffers.rpt: build/$(1)/7_final.odb
	mkdir -p $$(dir $$@)
	-$(MAKE) --no-print-directory own-check-hold_buffers-$(1)
	cp build/$(1)/reports/hold_buffers.rpt $$@
	echo >> $$@ && cat build/$(1)/checks/hold_buffers.result >> $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ----------------------------------------------------------------------------
# Sign-off of every level, then the project's own checks
# ----------------------------------------------------------------------------

# The tops' runs read the partition's verdict, so the partition goes first. The two tops' runs share nothing and
# run side by side. SIGNOFF_ARGS=--release gives a release run its bars.
SIGNOFF_ARGS    ?=
SIGNOFF_THREADS := 7

.PHONY: signoff-tops $(addprefix signoff-,$(TOP_LEVELS))

signoff: all
	signoff run signoff/pbuf_cluster.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) -j2 signoff-tops
	$(MAKE) own-checks

signoff-tops: $(addprefix signoff-,$(TOP_LEVELS))

$(addprefix signoff-,$(TOP_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

doc:
	mkdir -p build/doc
	for file in README.md doc/*.rst tb/README.rst formal/README.rst tools/README.rst runs/*.rst; do \
	  case $$file in *.rst) python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1 ;; esac; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT := build/signoff-ci

CI_PARTS := ci-top-function ci-cluster-function ci-cluster-flow ci-top-early ci-top2p-function ci-top2p-early

.PHONY: $(CI_PARTS)

# The parts share no files, so they run side by side. The partition's mutant
# runs are the longest part and take four cores, since the derivative's part
# ends early while its locked run corereset2 is open (tb/pending). The proofs
# of the fetch unit, of the derivative's return read side and notice queues,
# of the top's reset clears and of the APB response, the notice queue fill
# bench, the scan exit bench, the return port benches and the read slot runs
# with busy queues run before them.
CI_PROOFS_LONG := formal-pool-gating formal-pool-gating-broken
CI_PROOFS      := formal-fetch formal-fetch-broken formal-repeat formal-repeat-broken formal-notice-hold \
                  formal-notice-hold-broken formal-reset-pulse formal-reset-pulse-broken formal-apb-response \
                  formal-apb-response-broken
CI_BENCHES     := doc notice-fill notice-fill-coverage notice-fill-broken return-port return-port-broken scan-exit \
                  scan-exit-broken read-slots read-slots-broken read-turns read-turns-broken \
                  staging-discard staging-discard-broken

.PHONY: ci-proofs-long ci-proofs ci-benches

# The three groups share no files and run side by side. The pool proof's
# tasks are independent and run four at a time, the rest in order.
ci:
	$(MAKE) -j3 ci-proofs-long ci-proofs ci-benches
	$(MAKE) -j$(words $(CI_PARTS)) $(CI_PARTS)

ci-proofs-long:
	$(MAKE) -j4 $(CI_PROOFS_LONG)

ci-proofs:
	$(MAKE) -j1 $(CI_PROOFS)

ci-benches:
	$(MAKE) -j1 $(CI_BENCHES)

ci-top-function:
	signoff run signoff/pbuf_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/pbuf_top_function

ci-cluster-function:
	signoff run signoff/pbuf_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/pbuf_cluster_function

ci-cluster-flow:
	$(MAKE) LEVEL=pbuf_cluster place check_floorplan
	$(MAKE) LEVEL=pbuf_cluster equiv EQUIV_STAGE=4_place
	signoff run signoff/pbuf_cluster.toml --early build/pbuf_cluster/4_place.def --out $(CI_OUT)/pbuf_cluster_early

ci-top-early:
	$(MAKE) LEVEL=pbuf_top synth
	signoff run signoff/pbuf_top.toml --early build/pbuf_top/1_synth.v --out $(CI_OUT)/pbuf_top_early

# The derivative's function checks and early sign-off
ci-top2p-function:
	signoff run signoff/pbuf_top_2p.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/pbuf_top_2p_function

ci-top2p-early:
	$(MAKE) LEVEL=pbuf_top_2p synth
	signoff run signoff/pbuf_top_2p.toml --early build/pbuf_top_2p/1_synth.v --out $(CI_OUT)/pbuf_top_2p_early
