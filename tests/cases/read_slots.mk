# ============================================================================
# read_slots.mk : read slot figure with busy queues at the top's ports
# ============================================================================

ifndef run_sim
include tools/tools.mk
endif

SLOTS_BUILD   ?= build/read_slots
SLOTS_SEED    ?= 1
SLOTS_BENCH   := tb/pbuf_apb_master.sv tests/cases/read_slots_wait.sv tests/cases/read_slots_tb.sv tests/cases/read_slots_count.sv
SLOTS_FETCH   := rtl/cluster/cluster_fetch.sv
SLOTS_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv models/*.sv designs/*.json) tb/sim.mk \
                 tb/pbuf_ref_pkg.sv tb/pbuf_sched_model.sv tb/pbuf_mc_model.sv tb/pbuf_mac_model.sv

# Levels, each with its own file list
SLOTS_LEVELS := pbuf_top pbuf_top_2p

# Runs as LEVEL/QUEUES/OFFSET/TRAFFIC_LATENCY[:RATE][+SHARE][@FLOOR]. Cluster c schedules
# queue 4c + OFFSET, so the four offsets together take every queue. Traffic
# deep is case (a), one queue per cluster with more = 3, written is case (b)
# with more = 0, pair and trio take two and three queues with more = 0, and
# spread sends single cells of every queue in turn. A run passes with a
# read at every open slot (a figure of 1,000 that no rounding hides), or at
# its floor where departures each need a block of their own
# beyond the latency that such blocks hide, and the floor is release 1.5's
# figure. Every run also checks the fetch stage's wait and hold (section
# 6.2) in each cluster, and fails when they never act: without spread, no
# listed pick waited or no listed request left near the head, and with more
# than one busy queue, no pick was held behind a waiting one. RATE is the
# scheduler's chance in percent of sending an entry in a cycle in which it
# holds a credit (default 100). Below 100 entries no longer arrive in step
# with the read slots, which lets a pick of another queue follow a cycle
# without a pick while a listed pick waits.
#
# SHARE is written to every SHARE[c] before traffic starts. At share 4 the
# fetch waits pile up 17 or more uncovered departures of one queue, so a
# window that covers a departure 16 tags past a fetch's first tag is seen,
# and the share sets the pace, so the floor is release 1.5's figure. Such a
# run does not need a pick held behind a waiting one.
SLOTS_CI_RUNS  := pbuf_top/32/3/deep_200 pbuf_top/32/1/written_100 pbuf_top/32/1/trio_100:75 pbuf_top/32/0/trio_100 \
                  pbuf_top/32/1/pair_200+4@293
SLOTS_ALL_RUNS := pbuf_top/32/0/deep_40 pbuf_top/32/1/deep_100 pbuf_top/32/2/deep_150 pbuf_top/32/3/deep_200 \
                  pbuf_top/32/0/written_40 pbuf_top/32/1/written_100 pbuf_top/32/2/written_150 \
                  pbuf_top/32/3/written_200 pbuf_top/32/0/pair_100 pbuf_top/32/1/pair_100 pbuf_top/32/2/pair_150 \
                  pbuf_top/32/0/trio_100 pbuf_top/32/1/trio_100:75 \
                  pbuf_top_2p/32/1/deep_200 pbuf_top_2p/32/3/written_100 pbuf_top/16/0/deep_200 \
                  pbuf_top/16/2/written_100 pbuf_top/32/0/spread_60 pbuf_top/32/0/spread_100@936 \
                  pbuf_top/32/0/spread_140@712 pbuf_top/32/0/spread_200@532 pbuf_top/32/1/pair_200+4@293

# Runs with queues served in turn, one per line of the cases file
TURNS_CASES := tests/cases/read_turns.txt

.PHONY: read-slots read-slots-all read-slots-broken read-turns read-turns-broken

# A run passes on its last line, BENCH PASS, and exit status 0, since a
# failed assertion of the RTL may follow a bench verdict of its own
# $(call slots_verdict,LOG,STATUS)
slots_verdict = verdict=$$(grep -v '^- ' $(1) | grep -v '^ ' | tail -n 1); \
                figure=$$(grep -m1 '^FIGURE' $(1) | cut -d' ' -f3); \
                echo "$(1): figure $${figure:-none}, $$verdict (exit $(2))"; \
                [ "$$verdict" = "BENCH PASS" ] && [ $(2) -eq 0 ]

# $(call slots_run,SHELL VARIABLE HOLDING A RUN)
slots_run = name=$${$(1)%@*}; floor=1000; case $$$(1) in *@*) floor=$${$(1)\#*@} ;; esac; \
            level=$${name%%/*}; rest=$${name\#*/}; queues=$${rest%%/*}; rest=$${rest\#*/}; \
            offset=$${rest%%/*}; point=$${rest\#*/}; share=0; \
            case $$point in *+*) share=$${point\#*+}; point=$${point%+*} ;; esac; \
            tag=$$point; rate=100; \
            case $$point in *:*) rate=$${point\#*:}; point=$${point%:*}; tag=$${point}_rate$$rate ;; esac; \
            case $$share in 0) ;; *) tag=$${tag}_share$$share ;; esac; \
            traffic=$${point%_*}; latency=$${point\#\#*_}; \
            log=$(SLOTS_BUILD)/$$level/q$${queues}_$${offset}_$$tag.log; \
            $(call run_sim,$(SLOTS_BUILD)/$$level/read_slots.f,read_slots_tb,$(SLOTS_SEED),-GQUEUES=$$queues \
              +traffic=$$traffic +latency=$$latency +queue_offset=$$offset +entry_rate=$$rate +min_figure=$$floor \
              +share=$$share +seed=$(SLOTS_SEED)) > $$log 2>&1

# $(call slots_runs,RUNS)
slots_runs = @status=0; \
             for run in $(1); do \
               $(call slots_run,run); code=$$?; \
               $(call slots_verdict,$$log,$$code) || status=1; \
             done; \
             exit $$status

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

# The locked bench's file list without its top module and APB master
# $(call slots_list_rules,LEVEL)
define slots_list_rules

$(SLOTS_BUILD)/$(1)/read_slots.f: $(SLOTS_SOURCES) $(SLOTS_BENCH)
	$(MAKE) --no-print-directory -f tb/sim.mk TB_DESIGN=$(1) TB_BUILD=$(SLOTS_BUILD)/$(1) $(SLOTS_BUILD)/$(1)/pbuf_tb.f
	grep -v '^tb/pbuf_tb.sv$$$$\|^tb/pbuf_apb_master.sv$$$$' $(SLOTS_BUILD)/$(1)/pbuf_tb.f > $$@.tmp
	printf '%s\n' $(SLOTS_BENCH) >> $$@.tmp
	mv $$@.tmp $$@

endef

$(foreach level,$(SLOTS_LEVELS),$(eval $(call slots_list_rules,$(level))))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

read-slots: $(SLOTS_BUILD)/pbuf_top/read_slots.f
	$(call slots_runs,$(SLOTS_CI_RUNS))

read-slots-all: $(foreach level,$(SLOTS_LEVELS),$(SLOTS_BUILD)/$(level)/read_slots.f)
	$(call slots_runs,$(SLOTS_ALL_RUNS))

# Each run prints its figure, the pointer operations and, with the fetch
# check, the fetch latencies
read-turns: $(TURNS_CASES) $(foreach level,$(SLOTS_LEVELS),$(SLOTS_BUILD)/$(level)/read_slots.f)
	@status=0; \
	while read -r name level queues arguments; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  log=$(SLOTS_BUILD)/$$level/turns_$$name.log; \
	  $(call run_sim,$(SLOTS_BUILD)/$$level/read_slots.f,read_slots_tb,$(SLOTS_SEED),-GQUEUES=$$queues $$arguments \
	    +seed=$(SLOTS_SEED)) > $$log 2>&1; code=$$?; \
	  grep -h '^- pointer operations\|^- fetch latency' $$log | sed 's/^- /    /'; \
	  $(call slots_verdict,$$log,$$code) || status=1; \
	done < $(TURNS_CASES); \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# Returned cells with one data bit flipped must fail the egress check. A fetch
# unit that never sees a listed grant, and so fetches small listed blocks
# again, must fail the figure with two queues in turn (a run's blocks are
# whole without the flag). A share run whose share is written at its reset
# value must fail for lack of 17 uncovered departures of one queue. Four edits
# of the RTL, each a mutant that the sign-off's mutant check drew on the
# partition and that the locked bench passed, must each fail one check of the
# fetch stage: a hold taken only while none is live, a hold slot loaded in
# every cycle, a whole block that never counts as whole, and queue 5's places
# never both taken. A pick never found far from the head stands in for the
# near rule. A window tag offset with bit 4 stuck at 0 in one slot, also a
# surviving mutant, covers a departure 16 tags past a fetch's first tag. With
# two busy queues at share 4 that departure can reach the head before its cell
# is requested, the head reserve does not serve a covered head, and the
# cluster stalls. The mutant's bit 119 of the flattened offsets is slot 8 as
# synthesis orders the array (slot 0 in the top bits), and slot 23 in the
# opposite order, so both are run. A hold compare that, while no hold is
# live, refuses a pick of another queue no nearer the head than the pick
# before it, a mutant that the sign-off's mutant check drew in cluster 7 of
# both tops, must fail cluster 7's check of a pick refused with no limit of
# its own. The edit acts in every cluster.
# Two more mutants that the sign-off's mutant check drew on the partition
# and that the locked bench passes must fail: the wait of a run's next block
# taken by listed picks too, which refuses a listed pick of one busy queue
# with no limit of its own, and queue 22's count of pending POP answers
# written into queue 18's, which loses slots with three queues in turn, which
# list blocks of queue 22.
SLOTS_BROKEN := $(SLOTS_BUILD)/broken
SLOTS_READER := rtl/cluster/cluster_reader.sv
SLOTS_WINDOW := rtl/cluster/cluster_window.sv

SLOTS_HOLD_LIVE   := s/^  assign hold_load     = pick_valid & (~hold_live/  assign hold_load     = pick_valid \& (hold_live/
SLOTS_NEVER_WHOLE := s/^  assign whole_count   = .*;$$/  assign whole_count   = 0;/
SLOTS_NEVER_FAR   := s/^  assign far           = .*;$$/  assign far           = 0;/
SLOTS_HOLD_SLOT   := s/^    end else if (hold_load) begin$$/    end else begin/;s/hold_valid_q <= hold_refusal;/hold_valid_q <= hold_load ? hold_refusal : hold_valid_q;/;s/hold_queue_q <= pick_queue;/hold_queue_q <= hold_load ? pick_queue : hold_queue_q;/
SLOTS_HOLD_MATCH  := s/^  assign hold_match    = ~hold_live | /  assign hold_match    = /
SLOTS_PLACES      := s/^\(      places_taken\[queue\] = .*\);$$/\1 \& ((queue == 5) ? 5 : 7);/
SLOTS_RUN_LISTED  := s/^  assign run_wait      = contended_q \& run_use \& ~listed \& /  assign run_wait      = contended_q \& run_use \& /
SLOTS_POP_PENDING := s/^        pop_pending_q\[queue\] <= pop_pending_q\[queue\]$$/        pop_pending_q[(queue == 22) ? 18 : queue] <= pop_pending_q[queue]/

# $(call slots_offset_bit,SLOT)
slots_offset_bit = s/^\(      tag_offset\[slot\] = .*;\)$$/\1\n      tag_offset[slot][4] = tag_offset[slot][4] \& (slot != $(1));/

# $(call slots_broken_edit,NAME,FILE,SED EXPRESSION,PLUSARGS,EXPECTED LINE)
define slots_broken_edit
	sed '$(3)' $(2) > $(SLOTS_BROKEN)/$(1).sv
	! cmp -s $(2) $(SLOTS_BROKEN)/$(1).sv || { echo "read-slots-broken: $(1) edit not applied"; exit 1; }
	sed 's#^$(2)$$#$(SLOTS_BROKEN)/$(1).sv#' $< > $(SLOTS_BROKEN)/$(1).f
	$(call run_sim,$(SLOTS_BROKEN)/$(1).f,read_slots_tb,1,$(4)) > $(SLOTS_BROKEN)/$(1).log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(SLOTS_BROKEN)/$(1).log || ! grep -q '$(5)' $(SLOTS_BROKEN)/$(1).log; then \
	    echo "read-slots-broken: FAIL, the bench passed the edit $(1)"; exit 1; fi; \
	  echo "$(1): failed as expected: $$(grep -m1 '$(5)' $(SLOTS_BROKEN)/$(1).log)"

endef

read-slots-broken: $(SLOTS_BUILD)/pbuf_top/read_slots.f
	rm -rf $(SLOTS_BROKEN) && mkdir -p $(SLOTS_BROKEN)
	$(call run_sim,$<,read_slots_tb,1,+traffic=deep +latency=100 +cycles=1000 +corrupt_data) \
	  > $(SLOTS_BROKEN)/corrupt.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(SLOTS_BROKEN)/corrupt.log || ! grep -q 'word .*: expected' $(SLOTS_BROKEN)/corrupt.log; then \
	    echo "read-slots-broken: FAIL, the bench passed corrupted cells"; exit 1; fi; \
	  echo "corrupted cells: failed as expected: $$(grep -m1 'word .*: expected' $(SLOTS_BROKEN)/corrupt.log)"
	sed 's/^  assign listed = .*;$$/  assign listed = 1'"'"'b0;/' $(SLOTS_FETCH) > $(SLOTS_BROKEN)/cluster_fetch.sv
	! cmp -s $(SLOTS_FETCH) $(SLOTS_BROKEN)/cluster_fetch.sv \
	  || { echo "read-slots-broken: fetch edit not applied"; exit 1; }
	sed 's#^$(SLOTS_FETCH)$$#$(SLOTS_BROKEN)/cluster_fetch.sv#' $< > $(SLOTS_BROKEN)/read_slots.f
	$(call run_sim,$(SLOTS_BROKEN)/read_slots.f,read_slots_tb,1,+traffic=turn +turn=2 +more=3 +latency=200) \
	  > $(SLOTS_BROKEN)/unlisted.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(SLOTS_BROKEN)/unlisted.log || ! grep -q 'read slot figure .* is below' $(SLOTS_BROKEN)/unlisted.log; then \
	    echo "read-slots-broken: FAIL, the bench passed a fetch unit that lists small blocks"; exit 1; fi; \
	  echo "small listed blocks: failed as expected: $$(grep -m1 'read slot figure' $(SLOTS_BROKEN)/unlisted.log)"
	$(call run_sim,$<,read_slots_tb,1,+traffic=pair +latency=200 +queue_offset=1 +share=16 +cycles=1000) \
	  > $(SLOTS_BROKEN)/share_reset.log 2>&1; \
	  if ! grep -q '^BENCH FAIL' $(SLOTS_BROKEN)/share_reset.log || ! grep -q 'uncovered departures in a window, not 17' $(SLOTS_BROKEN)/share_reset.log; then \
	    echo "read-slots-broken: FAIL, the bench passed a share run without 17 uncovered departures"; exit 1; fi; \
	  echo "share at its reset value: failed as expected: $$(grep -m1 'uncovered departures in a window' $(SLOTS_BROKEN)/share_reset.log)"
	$(call slots_broken_edit,hold_live,$(SLOTS_FETCH),$(SLOTS_HOLD_LIVE),+traffic=pair +latency=100 +queue_offset=1,left while a pick)
	$(call slots_broken_edit,hold_slot,$(SLOTS_FETCH),$(SLOTS_HOLD_SLOT),+traffic=trio +latency=100 +queue_offset=1 +entry_rate=75,left while a pick)
	$(call slots_broken_edit,hold_match,$(SLOTS_FETCH),$(SLOTS_HOLD_MATCH),+traffic=trio +latency=100 +queue_offset=1 +entry_rate=75,u_cluster7.u_wait: pick .* refused with no limit)
	$(call slots_broken_edit,never_whole,$(SLOTS_FETCH),$(SLOTS_NEVER_WHOLE),+traffic=deep +latency=200 +queue_offset=3,refused with no limit)
	$(call slots_broken_edit,queue_places,$(SLOTS_READER),$(SLOTS_PLACES),+traffic=written +latency=100 +queue_offset=1,appended to the top)
	$(call slots_broken_edit,run_listed,$(SLOTS_FETCH),$(SLOTS_RUN_LISTED),+traffic=deep +latency=200 +queue_offset=3,refused with no limit)
	$(call slots_broken_edit,pop_pending_22,$(SLOTS_READER),$(SLOTS_POP_PENDING),+traffic=trio +latency=100 +queue_offset=0,without a read: [1-9][0-9]* of)
	$(call slots_broken_edit,never_far,$(SLOTS_FETCH),$(SLOTS_NEVER_FAR),+traffic=deep +latency=200 +queue_offset=3,listed request of queue .* left)
	$(call slots_broken_edit,offset_bit_8,$(SLOTS_WINDOW),$(call slots_offset_bit,8),+traffic=pair +latency=200 +queue_offset=1 +share=4,no progress for)
	$(call slots_broken_edit,offset_bit_23,$(SLOTS_WINDOW),$(call slots_offset_bit,23),+traffic=pair +latency=200 +queue_offset=1 +share=4,no progress for)

# Eleven edits of the fetch stage, each of which a run must fail: a wait taken
# as if another cluster always listed, which holds a cluster alone beyond 12
# cycles; no wait for whole listed blocks and no limit on short listed
# blocks away from the head, each of which overloads the pointer pipeline
# with two queues in turn; every pick outside a run fetching its exact
# deficit, whose blocks span departures 16 entries apart with sixteen
# queues; one cell only for a queue that holds no block (release 1.7's
# rule), and listed picks outside a run not limited to two cells, which lose
# slots with fourteen and seven queues in turn; a run's wait ended by
# deficit plus avail, as the listed wait, and no wait for a run's next
# block, each of which lets a one-cell next block leave ahead of a listed
# block and loses slots in the random runs or with three queues; a listed pick outside a run taking one cell when picked before its
# entry's cycle, a mutant that the sign-off's mutant check drew on the
# partition and that the locked bench passes, which overloads the pointer
# pipeline with six queues in turn; and, as two control mutants that the
# sign-off's mutant check drew in one cluster each of the tops, allowances
# never used and the middle band never seen, which the monitor's own count of
# allowances tells apart.
TURNS_CONTENDED := s/^      contended_q <= lists_elsewhere;/      contended_q <= 1;/
TURNS_NO_WAIT   := s/^  assign listed_wait   = .*;$$/  assign listed_wait   = 0;/
TURNS_NO_LIMIT  := s/^  assign far           = .*;$$/  assign far           = far_tail;/
TURNS_EXACT     := s/^      cells = single ? 3.d1 : .*;$$/      cells = deficit;/
TURNS_UNHELD    := s/^  assign single_early = ~listed \& ~pick_run;/  assign single_early = unheld \& ~pick_run;/;s/^  assign single_late  = ~listed \& ~entry_run;/  assign single_late  = unheld \& ~entry_run;/
TURNS_NO_PAIR   := s/^      cells = single ? 3.d1 : .*;$$/      cells = single ? 3'"'"'d1 : deficit;/
TURNS_RUN_AVAIL := s/ \& far_tail \& (deficit_use < 3.d2);/ \& far_tail \& ~whole_use;/
TURNS_NO_RUN_WAIT := s/^  assign run_wait      = .*;$$/  assign run_wait      = 0;/
TURNS_LISTED_ONE := s/^  assign single_early = ~listed \& ~pick_run;/  assign single_early = ~pick_run;/
TURNS_NO_USE    := s/^      if (allowance_used \&\& !allowance_earned) begin/      if (allowance_used \&\& 0) begin/
TURNS_NO_MIDDLE := s/^  assign far_middle    = .*;$$/  assign far_middle    = 0;/

read-turns-broken: $(SLOTS_BUILD)/pbuf_top/read_slots.f
	rm -rf $(SLOTS_BROKEN)/turns && mkdir -p $(SLOTS_BROKEN)/turns
	$(call slots_broken_edit,turns/contended,$(SLOTS_FETCH),$(TURNS_CONTENDED),+traffic=turn +turn=1 +clusters=1 +latency=20 +latency_max=40 +fetch_check,share not at its limit)
	$(call slots_broken_edit,turns/no_wait,$(SLOTS_FETCH),$(TURNS_NO_WAIT),+traffic=turn +turn=2 +latency=20 +latency_max=40,read slot figure .* is below)
	$(call slots_broken_edit,turns/no_limit,$(SLOTS_FETCH),$(TURNS_NO_LIMIT),+traffic=turn +turn=2 +latency=20 +latency_max=40,read slot figure .* is below)
	$(call slots_broken_edit,turns/exact,$(SLOTS_FETCH),$(TURNS_EXACT),+traffic=turn +turn=16 +latency=20 +latency_max=40,read slot figure .* is below)
	$(call slots_broken_edit,turns/unheld,$(SLOTS_FETCH),$(TURNS_UNHELD),+traffic=turn +turn=14 +latency=20 +latency_max=40,without a read: [1-9][0-9]* of)
	$(call slots_broken_edit,turns/no_pair,$(SLOTS_FETCH),$(TURNS_NO_PAIR),+traffic=turn +turn=7 +latency=20 +latency_max=40,without a read: [1-9][0-9]* of)
	$(call slots_broken_edit,turns/run_avail,$(SLOTS_FETCH),$(TURNS_RUN_AVAIL),+traffic=random +latency=20 +latency_max=80 +cycles=16000 +seed=4,without a read: [1-9][0-9]* of)
	$(call slots_broken_edit,turns/no_run_wait,$(SLOTS_FETCH),$(TURNS_NO_RUN_WAIT),+traffic=trio +latency=100 +queue_offset=0,without a read: [1-9][0-9]* of)
	$(call slots_broken_edit,turns/listed_one,$(SLOTS_FETCH),$(TURNS_LISTED_ONE),+traffic=turn +turn=6 +latency=20 +latency_max=40,read slot figure .* is below)
	$(call slots_broken_edit,turns/no_use,$(SLOTS_FETCH),$(TURNS_NO_USE),+traffic=turn +turn=2 +latency=20 +latency_max=40,allowances. not)
	$(call slots_broken_edit,turns/no_middle,$(SLOTS_FETCH),$(TURNS_NO_MIDDLE),+traffic=turn +turn=2 +latency=20 +latency_max=40,allowances. not)
