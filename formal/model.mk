# ============================================================================
# model.mk : Murphi model checks of the fetch protocol and pointers
# ============================================================================

MODEL_DIR     := build/formal
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Each configuration is one model with some constants set. The fetch
# protocol runs once per fault class, because all faults together do not
# finish within the time limit. For the same reason the fault runs take two
# queues, a window of two and no neighbour cluster.
FETCH_QUIET := TAG_ERRORS=false MC_RESETS=false
FETCH_SMALL := QUEUES=2 WINDOW=2 NEIGHBOURS=0

MODEL_RUNS := fetch_nominal fetch_tag_errors fetch_mc_resets fetch_listed fetch_listed_near fetch_listed_places pointer_pipeline pointer_one_place pointer_drain

fetch_nominal_SOURCE    := formal/fetch_protocol.m
fetch_nominal_SET       := $(FETCH_QUIET)
fetch_tag_errors_SOURCE := formal/fetch_protocol.m
fetch_tag_errors_SET    := TAG_ERRORS=true MC_RESETS=false $(FETCH_SMALL)
fetch_mc_resets_SOURCE  := formal/fetch_protocol.m
fetch_mc_resets_SET     := TAG_ERRORS=false MC_RESETS=true $(FETCH_SMALL)

# Below a share of four no listed pick is sized by the rule for listed
# blocks, because half the share is already the last block, so that rule
# runs at a share of four, two queues and no neighbour, with other clusters
# listing blocks at will. A window of three places listed picks one or two
# entries from the head with one place per queue and two entries with two,
# so the bands of the wait are spread over three runs.
FETCH_LISTED := SHARE=4 NEIGHBOURS=0 QUEUES=2 CONTENTION=true $(FETCH_QUIET)

fetch_listed_SOURCE     := formal/fetch_protocol.m
fetch_listed_SET        := $(FETCH_LISTED)
fetch_listed_near_SOURCE := formal/fetch_protocol.m
fetch_listed_near_SET    := $(FETCH_LISTED) NEAR_SLOTS=2 TAIL_SLOTS=3
fetch_listed_places_SOURCE := formal/fetch_protocol.m
fetch_listed_places_SET    := $(FETCH_LISTED) PLACES=2 TAIL_SLOTS=3
pointer_pipeline_SOURCE := formal/pointer_pipeline.m
pointer_pipeline_SET    :=

# With a current and a next block per queue, six blocks leave no queue a
# list long enough for the stall pairs, and seven do not finish in time. The
# top's pipeline is unchanged, so its collisions are reached with the
# earlier rule of one block per queue in the cluster.
POINTER_ONE := PLACES=1 LIST_COVERS=true

pointer_one_place_SOURCE := formal/pointer_pipeline.m
pointer_one_place_SET    := $(POINTER_ONE)

# The room rules of the operation queue bind only when it is short, and the
# drain proof runs on one thread, so it runs on the smaller state space
POINTER_SHORT := CLUSTER_OPS=2 WAIT_LIMIT=3

pointer_drain_SOURCE    := formal/pointer_pipeline.m
pointer_drain_SET       := $(POINTER_SHORT) DRAIN_PROOF=true

# Rule removed or widened, or the specification's earlier rule restored: each
# must fail
MODEL_BROKEN := fetch_no_head_reserve fetch_shares_overfull \
                fetch_no_grant_bypass fetch_reset_clears_epoch \
                fetch_no_advance_hold fetch_no_drain_bound \
                pointer_no_stall pointer_direct_no_stall pointer_no_tail_read \
                pointer_no_grant_bypass pointer_bypass_ignores_pop \
                pointer_grant_ignores_update pointer_read_without_room pointer_fetch_room_one \
                pointer_next_bypass_ignores_pop pointer_answer_to_next \
                fetch_wait_unlisted

fetch_no_head_reserve_SOURCE         := formal/fetch_protocol.m
fetch_no_head_reserve_SET            := HEAD_RESERVE=false $(FETCH_QUIET)
fetch_shares_overfull_SOURCE         := formal/fetch_protocol.m
fetch_shares_overfull_SET            := SHARES_FIT=false $(FETCH_QUIET)
fetch_no_grant_bypass_SOURCE         := formal/fetch_protocol.m
fetch_no_grant_bypass_SET            := BYPASS=false $(FETCH_QUIET)
fetch_reset_clears_epoch_SOURCE      := formal/fetch_protocol.m
fetch_reset_clears_epoch_SET         := RESET_ADVANCE=false TAG_ERRORS=true MC_RESETS=true $(FETCH_SMALL)
fetch_no_advance_hold_SOURCE         := formal/fetch_protocol.m
fetch_no_advance_hold_SET            := ADVANCE_HOLD=false TAG_ERRORS=true MC_RESETS=false $(FETCH_SMALL)
fetch_no_drain_bound_SOURCE          := formal/fetch_protocol.m
fetch_no_drain_bound_SET             := DRAIN_BOUND=false TAG_ERRORS=true MC_RESETS=false $(FETCH_SMALL)
fetch_wait_unlisted_SOURCE           := formal/fetch_protocol.m
fetch_wait_unlisted_SET              := WAIT_UNLISTED=true NEAR_SLOTS=0 TAIL_SLOTS=0 $(FETCH_LISTED)
pointer_no_stall_SOURCE              := formal/pointer_pipeline.m
pointer_no_stall_SET                 := STALL=false $(POINTER_ONE)
pointer_direct_no_stall_SOURCE       := formal/pointer_pipeline.m
pointer_direct_no_stall_SET          := DIRECT_STALL=false $(POINTER_ONE)
pointer_no_tail_read_SOURCE          := formal/pointer_pipeline.m
pointer_no_tail_read_SET             := TAIL_READ=false $(POINTER_ONE)
pointer_no_grant_bypass_SOURCE       := formal/pointer_pipeline.m
pointer_no_grant_bypass_SET          := GRANT_BYPASS=false
pointer_bypass_ignores_pop_SOURCE    := formal/pointer_pipeline.m
pointer_bypass_ignores_pop_SET       := BYPASS_POP=false
pointer_grant_ignores_update_SOURCE  := formal/pointer_pipeline.m
pointer_grant_ignores_update_SET     := GRANT_WAITS=false
pointer_read_without_room_SOURCE     := formal/pointer_pipeline.m
pointer_read_without_room_SET        := READ_ROOM=false $(POINTER_SHORT)
pointer_fetch_room_one_SOURCE        := formal/pointer_pipeline.m
pointer_fetch_room_one_SET           := FETCH_ROOM=1 $(POINTER_SHORT)
pointer_next_bypass_ignores_pop_SOURCE := formal/pointer_pipeline.m
pointer_next_bypass_ignores_pop_SET    := NEXT_BYPASS_POP=false
pointer_answer_to_next_SOURCE        := formal/pointer_pipeline.m
pointer_answer_to_next_SET           := ANSWER_ORDER=false

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# $(1) source, $(2) name, $(3) constant settings NAME=value separated by spaces
define model_build
	mkdir -p $(MODEL_DIR)
	cp $(1) $(MODEL_DIR)/$(2).m
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: " $(MODEL_DIR)/$(2).m || { echo "$(2): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name *: [^;]*;/  $$name : $$value;/" $(MODEL_DIR)/$(2).m; \
	done
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  $(MODEL_DIR)/$(2).m --output $(MODEL_DIR)/$(2).c
	$(MODEL_CC) -std=c11 -O2 -mcx16 $(MODEL_DIR)/$(2).c -o $(MODEL_DIR)/$(2) -lpthread
endef

# A run passes only if the verifier exits 0 and reports no error
define model_check
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $$seconds s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS, $$states in $$seconds s"
endef

# A broken variant passes only if the verifier reports an error
define model_check_broken
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $$seconds s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the broken variant found no error"; exit 1; fi; \
	echo "$(1): error found as expected in $$seconds s:" \
	  "$$(grep -m1 -E 'Assertion failed|invariant|deadlock|violated|undefined' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-broken

model: $(addprefix model-run-,$(MODEL_RUNS))

model-broken: $(addprefix model-broken-,$(MODEL_BROKEN))

model-run-%:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found"; exit 1; }
	$(call model_build,$($*_SOURCE),$*,$($*_SET))
	$(call model_check,$*)

model-broken-%:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found"; exit 1; }
	$(call model_build,$($*_SOURCE),$*,$($*_SET))
	$(call model_check_broken,$*)
