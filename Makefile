# ============================================================================
# Makefile : build, test and sign-off of Sarzana-PBUF
# ============================================================================

include flow/flow.mk
include tb/sim.mk
include formal/model.mk
-include signoff/checks/checks.mk

.DEFAULT_GOAL := all

.PHONY: all handoff signoff ci doc

# ----------------------------------------------------------------------------
# Layout of every level, partition first
# ----------------------------------------------------------------------------

all:
	$(MAKE) LEVEL=pbuf_cluster final views
	$(MAKE) LEVEL=pbuf_top final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := build/handoff

handoff: all
	for level in pbuf_cluster pbuf_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/7_final.gds build/$$level/7_final.v build/$$level/7_final_*.spef $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp build/pbuf_cluster/pbuf_cluster.lef build/pbuf_cluster/pbuf_cluster_*.lib $(HANDOFF)/pbuf_cluster/

# ----------------------------------------------------------------------------
# Sign-off of every level, then the project's own checks
# ----------------------------------------------------------------------------

signoff: all
	signoff run signoff/pbuf_cluster.toml -j 8
	signoff run signoff/pbuf_top.toml -j 8
	$(MAKE) own-checks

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

.PHONY: ci-top-function ci-cluster-function ci-cluster-flow ci-top-early

# The four parts share no files, so they run side by side
ci: doc
	$(MAKE) -j4 ci-top-function ci-cluster-function ci-cluster-flow ci-top-early

ci-top-function:
	signoff run signoff/pbuf_top.toml --only lock,design,bench,mutants -j 6 --out $(CI_OUT)/pbuf_top_function

ci-cluster-function:
	signoff run signoff/pbuf_cluster.toml --only lock,design,bench -j 2 --out $(CI_OUT)/pbuf_cluster_function

ci-cluster-flow:
	$(MAKE) LEVEL=pbuf_cluster place check_floorplan
	$(MAKE) LEVEL=pbuf_cluster equiv EQUIV_STAGE=4_place
	signoff run signoff/pbuf_cluster.toml --early build/pbuf_cluster/4_place.def --out $(CI_OUT)/pbuf_cluster_early

ci-top-early:
	$(MAKE) LEVEL=pbuf_top synth
	signoff run signoff/pbuf_top.toml --early build/pbuf_top/1_synth.v --out $(CI_OUT)/pbuf_top_early
