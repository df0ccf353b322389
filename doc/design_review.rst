==========================
Sarzana-PBUF design review
==========================

The plan was reviewed before any design work, against the requirements only,
by working concrete cases through it. The refined architecture (fetch counts,
reset of the memory-controller side, pointer operations, return FIFO and
scan timing) was reviewed again in the same way. Each finding below gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it.

1 Review of the plan
====================

The first review found the following faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A queue is ranked again in every cycle until its grant returns, so a
       4-cell packet gets six blocks and another queue's fetch leaves after
       14 cycles.
     - serious
     - The queue is marked requested when picked, and its departures are
       covered when the request enters the fetch register.
     - Check that no cell is requested twice, in every run. ``+test=latency``
       on a 12-cell packet and two interleaved queues: worst 11 cycles.
   * - 2
     - With one cell held per bank and the bank taken from cell bit 0, the
       pool writer reaches only 0.4 to 0.6 cells a cycle.
     - serious
     - A cluster's blocks come from the bank of its parity, so any cell is
       written in two cycles. The free list is two halves of 64 blocks.
     - ``+test=workload``: a burst of held-back returns on alternating banks
       with no credit stall.
   * - 3
     - 17 queues in single-cell round robin fill every block with spare
       cells for departures behind an uncovered head, and no block is freed.
     - serious
     - Whole blocks only below half the share or at four uncovered
       departures, the last block for the head, blocks freed when their
       cells are read, and bank shares limited to 64.
     - Fetch-protocol model (2 clusters, 3 queues, share 2).
       ``+test=rr17`` and ``+test=rr32``, which pass.
   * - 4
     - A queue's only block is released and granted again while the link
       to its successor is still queued, so the list is lost.
     - serious
     - One in-order pointer pipeline with list lengths counted at issue. An
       APPEND to an empty list writes the head.
     - Pointer-pipeline model. ``+test=shortq`` with one-block queues granted
       and popped at 24 offsets. The model is of the earlier two-cycle
       pipeline.
   * - 5
     - Each grant reads and writes the single-port tail SRAM, so an 8-entry
       link queue overflows at the 17th grant of a burst.
     - serious
     - A 16-entry operation queue, and a cluster requests only with room
       for its APPEND. The grant loop keeps one grant per cycle.
     - Grant spacing in the burst after reset in ``+test=workload``: 64
       grants one a cycle, and no cell lost.
   * - 6
     - A cell started mid-rotation gets word 0 last and holds a staging
       slot for 16 cycles.
     - moderate
     - A cluster starts each cell when its column holds word 0.
     - ``+test=workload`` figure, scaled to unblocked cycles: 844 of the
       goal of 1,000, open.
   * - 7
     - The schedule has no flow control, so a stalled or reset port lets a
       33rd departure arrive with no free entry.
     - serious
     - Schedule credits. An entry at a full window is dropped and counted,
       and a port in reset has its departures dropped at the head.
     - ``+test=stall``, and ``+test=portreset`` at full schedule rate.
   * - 8
     - Eligibility registered from the old count admits one grant beyond
       the share.
     - moderate
     - Eligibility and free counts are registered from their next values.
     - HELD polled against SHARE in every run, and a design assertion on
       every grant.
   * - 9
     - A core reset alone leaves the return FIFO's write pointer at 37 and
       the read pointer at 0, so stale cells are replayed and credits added.
       The egress FIFO fails the same way.
     - serious
     - Alive flags on both sides. A FIFO is emptied as a whole when either
       side resets, and dropped entries are credited.
     - ``+test=resets`` at several fill levels and ``+test=mcreset``, with
       the credit count checked.
   * - 10
     - A one-bit epoch aliases after two close core resets, and old cells
       pass the filter.
     - moderate
     - A 4-bit epoch in the ``mc_clk`` domain, advanced by each core reset,
       controller reset and tag error, with a spacing rule for advances.
     - ``+test=corereset2``, two minimum-length core resets back to back.
   * - 11
     - A flipped tag bit writes a cell into the wrong slot, and the right
       one never arrives.
     - moderate
     - Tag parity. A failing entry is dropped, credited and counted (see
       also case 6 of the second review).
     - ``+test=tagerr``.
   * - 12
     - Reset synchronizer flops need an asynchronous reset, which no scan
       flop has, so they are off the chains.
     - minor
     - A scan mux in front of the first stage, both stages chained in stage
       order, reset held inactive in shift.
     - Scan shift simulation through every chain: 4 chains in the
       partition and 40 at the top flush.
   * - 13
     - In shift, a partition's core clock pin gets ``scan_clk`` about 200 ps
       after its port clock pin, while the partition was closed with both at
       zero, so port-to-core hold fails at the top.
     - serious
     - The top delivers ``scan_clk`` to the port pin 20 to 80 ps after the
       core pin in shift, places it again on the global routes and checks it
       on the final layout, and the partition's shift constraints hold that
       offset as source latency on its ``port_clk`` port.
     - Flat timing across the hierarchy in shift mode at the fast corner:
       open, -51.8 ps at the top's clock-tree stage.
   * - 14
     - The typical-only macro keeps its hold at the fast corner while flops
       speed up, and about 2,000 SRAM input pins would take half the top's
       hold-buffer budget.
     - moderate
     - SRAM clocks run about 40 ps ahead of the registers that drive them,
       and unused write masks are tied off.
     - Hold-buffer report by cause at the top: open, 10.7% at the clock-tree
       stage with SRAM clocks not yet early. The figure is an estimate.

2 Review of the refined architecture
====================================

The second review found the following faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A whole-block fetch asks for cells that the queue does not hold, so
       the controller never returns them and the port hangs.
     - serious
     - The ``more`` field gives the cells that exist beyond each departure.
       A fetch never asks for more than departures and ``more`` show, and
       every requested cell is returned.
     - Memory model with short queues that fails on a request for a missing
       cell, in ``+test=shortq``, ``+test=rr17`` and ``+test=workload``.
   * - 2
     - A reissue after an ``mc_clk`` reset can deliver another queue's data,
       and the credits overshoot.
     - serious
     - ``mc_rst_n`` also resets the controller, which discards its requests
       and restarts at 32 credits. Entries dropped by this reset return no
       credit. Requests carry sequence numbers, so a reissue is idempotent.
     - ``+test=mcreset`` with the credit count checked, and the
       fetch-protocol model.
   * - 3
     - Round robin over 32 queues needs 0.75 grants a cycle, each with an
       APPEND, while the pointer pipeline takes 0.5 operations a cycle.
     - serious
     - A grant to a queue that owns no block goes straight into the
       cluster's current-block flops, with no APPEND and no POP, and its
       block ends with a one-cycle FREE.
     - ``+test=rr32``: 949 cells per 1,000 unblocked cycles.
   * - 4
     - The in-order return FIFO stalls on a cell for a busy bank while the
       other bank idles, giving 0.57 cells a cycle.
     - serious
     - Two 32-entry queues by bank in the nine SRAMs, read alternately,
       with 32 credits in total.
     - ``+test=workload``: held-back returns taken one a cycle on
       alternating banks.
   * - 5
     - Scan capture across clock domains is timed in neither mode.
     - serious
     - The shift constraints set only ``test_mode`` by case analysis and
       leave ``scan_en`` free, so the scan and functional inputs are both
       timed on ``scan_clk``.
     - Sign-off timing in shift mode: passes on the partition, open at the
       top.
   * - 6
     - One tag parity error loses its cell for good, and the port stops at
       that departure.
     - serious
     - A tag parity error requests an epoch advance. The new epoch starts a
       reissue walk of every pending cell, and late copies of the old epoch
       are dropped.
     - ``+test=tagerr`` checks that the port continues and every cell is
       delivered, also for two tag errors in adjacent returns.

3 Faults found by the models and the testbench
==============================================

The Murphi models and the testbench found the following faults in the
refined architecture and the first RTL. Each changed the architecture, and
each fix was worked through the same cases again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A controller reset clears the epoch to 0 while an old copy of epoch
       0 waits in the return FIFO. The core sees the new epoch before the
       reset and writes the copy into a cell reissued since.
     - serious
     - A controller reset advances the epoch. Only a joint reset of the
       core and controller domains clears it.
     - Fetch-protocol model, variant that clears the epoch.
       ``+test=mcreset`` with a stale copy across the reset.
   * - 2
     - Two tag errors in adjacent returns toggle the advance request twice
       before the controller side samples it, so no advance happens and
       both cells stay pending.
     - serious
     - A request and acknowledge pair. A tag error while a request is
       outstanding merges into it.
     - Fetch-protocol model. ``+test=tagerr`` with two adjacent errors.
   * - 3
     - The epoch wraps while an old request is still at the controller, and
       a walk requests a cell twice in one epoch.
     - moderate
     - The drain-time rule covers every epoch advance, not only core
       resets.
     - Fetch-protocol model. Not reachable at the ports, because it needs a
       controller that breaks the rule.
   * - 4
     - One fetch outstanding per cluster makes each further block of a
       12-cell packet wait a grant round trip, 13 to 18 cycles.
     - serious
     - Up to four fetches outstanding per cluster, counted as held blocks,
       answered in order from a four-deep queue in the allocator.
     - ``+test=latency``, worst 11 cycles.
   * - 5
     - After a controller reset the allocator granted a new block before
       the reissue walk, which then requested the same cells again in the
       same epoch.
     - serious
     - Grants stay paused from the reset until the walk has started.
     - ``+test=mcreset`` and ``+test=resets``: no cell requested twice in
       one epoch.
   * - 6
     - A second copy of a cell that is no longer pending was written over
       the cell.
     - moderate
     - Arrivals are checked against the pending bits, dropped and counted.
     - ``+test=tagerr`` with late copies.
   * - 7
     - Appends and pops took two cycles each in one pipeline, so the
       workload lost 13% of its read slots waiting for pop answers.
     - moderate
     - The cluster tells the top whether a list was or becomes empty, and
       operations on different SRAMs overlap, one per cycle.
     - ``+test=workload`` figure, 754 before and 844 after.
   * - 8
     - A staging slot was freed one cycle after its last word left, so a
       read in that cycle found no room. Of 660 read slots lost by
       unblocked clusters in the workload, 385 were this.
     - moderate
     - The slot is released with its last word, and a read decided then
       may take it.
     - ``+test=workload`` figure, 844 before and about 950 after.

4 Faults found in layout and sign-off
=====================================

Laying out both levels and reading the sign-off command's reports found
the following faults in the clocking plan and in the flow. The shift
clocking that they changed was reviewed again by working its cases through
at both corners.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The partition held its outputs for a 50 ps shift window twice, and
       its egress clock-to-output of 510 to 600 ps at SS left the top
       100 to 330 ps short of the 550 ps egress budget.
     - serious
     - Only the ``port_clk`` pin carries the shift offset, on a clock of
       its own, and the flow adds no second padding.
     - Partition sign-off in shift; top sign-off of ``egress_*``.
   * - 2
     - ``scan_clk`` reached the core clock mux through placement's
       inverters and a small gate, about 600 ps late. Each port's hold in
       shift counts from the mean arrival with early and late edges, so
       about a tenth of a nanosecond of latency was lost on every port.
     - serious
     - Lines of clock buffers from the port to each mux, the scan NAND by
       its output NAND, the core branch waiting only for the longest line.
       The partitions' port pins sit late and the ``mc_clk`` tree early in
       shift, so egress outputs and memory-return inputs meet hold.
     - Top sign-off, hold in shift at SS and FF.
   * - 3
     - The SRAM clock lead counted from the registers on ungated tree
       nets, but the pool's write data registers sit behind clock gates
       and arrive about 60 ps earlier, so ``wd_in`` missed hold by 79 ps
       before repair.
     - moderate
     - The lead counts from the earliest register that drives the SRAM,
       behind clock gates too.
     - Hold-buffer report by cause (macro pin share).
   * - 4
     - The partitions' ``port_clk`` pins, balanced in shift on placement
       estimates, lay -82 to +14 ps from their ``core_clk`` pins after
       routing, outside the partition's window.
     - serious
     - The pins are placed again on the global routes, the window is 0 to
       100 ps, and a stage holds the routed layout to it at both corners.
     - Flow stage ``7_final_shift_offsets``; flat timing in shift.
   * - 5
     - The top has no ``port_clk`` registers of its own, so its egress
       budgets count from the port clock at its port, while the port
       registers sit about 200 ps deeper inside the partitions. Counted from
       their mean arrival, as flat timing counts it, ``egress_ready`` into
       the egress registers misses setup at SS.
     - moderate
     - The top's input setup and output hold budgets on ``egress_*`` count
       from each partition's ``port_clk`` pin plus the partition's own
       insertion to its port registers (165.8 ps at SS, 100.1 at FF), so
       the top's flow repairs them as flat timing reads them. The input hold
       and output setup budgets stay counted from the port clock, which is
       stricter, since the sign-off command judges budgets from the mean
       arrival at the level's own registers.
     - Flat timing in the functional mode at SS, TT and FF: +22.6 ps at
       SS after the change (R11).
   * - 6
     - The ``mc_clk`` tree, placed 40 ps ahead of the core tree in shift on
       placement estimates, runs about 110 ps ahead after routing.
     - minor
     - None needed: every path between the two trees keeps its hold in
       shift. The routed lead is reported with the window check.
     - Top sign-off, hold in shift; the window check's report.
   * - 7
     - The partition's timing views are made from its functional
       constraints, so the top's shift timing does not see ``scan_en`` and
       the chain heads into the partitions.
     - minor
     - The integration notes say so, and flat timing, which reads the
       partitions' netlists, covers those paths in shift.
     - Flat timing in shift at SS and FF.
   * - 8
     - Leaving test mode while the functional clocks run, with the resets
       asserted in the same instant, gives the core domain two edges on the
       shifted state before the reset passes the top and partition register
       stages. Chain data in those register stages can also look like reset
       edges to the partitions' checks, which then judge a mixed state (one
       gate-level run of the top, 51.5 ns).
     - moderate
     - The specification defines test-mode entry and exit (section 13.1):
       clocks stopped low while ``test_mode`` changes, resets first, and the
       state undefined until the reset has reached every flop. The bench
       follows that order.
     - Gate-level run ``latency`` on both netlists, three random starts and
       all ones (R11).

5 Review of the next-block register
===================================

The fourth change for throughput keeps each queue's next block in the
cluster, so that the POP for the block after it is answered while the next
block is read, and the POP round trip leaves the read path. The top, both
pointer SRAMs and the pointer channel stay as they are. The change was
reviewed on the specification and its description, by working the cases
below through it, before its RTL was written. Its pointer-pipeline model
found the same fault as the review (finding 1).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A one-cell next block is finished while the POP answer for its
       successor is late, so the queue holds no block with one answer
       pending. A grant in that state became an APPEND, and from then on
       every block change of the queue waited for a POP round trip.
     - moderate
     - A grant to an empty list takes the first free place, the next block
       when one place is taken by a pending answer.
     - Pointer-pipeline model invariants (model case 18); the reader's
       assertion that blocks are listed only while both places are taken,
       which failed in ``workload`` with seed 1 on a copy without the fix
       (top-level bench notes, section 4). The ``shortq`` case with a
       one-cell block behind a four-cell block did not reach the failing
       state with seeds 1 and 2.
   * - 2
     - The text said that an answer is needed only when the next block is
       finished, which does not hold while the queue has no current block.
     - minor
     - The specification states when an answer is on the read path.
     - Review of the text.
   * - 3
     - The text said that the head SRAM holds the block beyond current and
       next, ignoring answers in flight.
     - minor
     - The head SRAM holds the first block beyond the current block, the
       next block and the blocks of answers not yet received.
     - Model invariant on the list length.
   * - 4
     - The interface text for a grant next to a POP of the same queue left
       out the pending-answer and empty-list conditions.
     - minor
     - The interface text gives the full grant conditions.
     - Model cover for a grant with one answer pending; bench case
       ``shortq`` with a grant at 12 offsets around the POP of a block
       change.

Cases worked without a fault: ordinary traffic, one-block, two-block and
three-block queues, a grant one cycle either side of the last read, two
answers outstanding, APPEND and POP of one queue in the top's pipeline, each
reset in mid-operation, the grant and fetch latency budgets and the block
accounting. The change is in the RTL of the cluster reader.

6 Review of the area recovery
=============================

The partition's area was taken back in its RTL after the freeze (run R17).
The deficit unit forms one counter update for the fetch's queue and one for
an entry of another queue and loads each queue's counters through a clock
gate, and the reader's list lengths share one adder behind a clock gate per
queue. The change was reviewed on the specification and the change alone,
by working the cases below through the old and the new code cycle by cycle,
and by running both units side by side on random inputs with resets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The counter registers now take the lookups of the fetch's and the
       entry's queue ahead of their D pins, 23 generic gate levels from the
       fetch register against 16 before, where the release had kept the
       lookups off these paths. No violation was shown.
     - moderate
     - The routed partition was timed. The fetch's take and extra come from
       the request register, and the entry's queue from the window's input
       register, so no path crosses a cycle or a port budget. The repair's
       setup margin was raised to 50 ps.
     - Sign-off of R17: setup +54.2 ps at the slow corner, against +47.0 ps
       in release 1.1.
   * - 2
     - Benches, formal harnesses or scripts that name the moved registers
       by hierarchical path would break.
     - minor
     - None needed: no bench, model, script or constraint names them.
     - Search of the project's files.

Cases worked without a fault: an entry alone, with and without a spare cell;
a fetch alone; an entry and a fetch of the same queue in one cycle, with and
without spare cells; an entry and a fetch of different queues; saturation of
avail; grants to an empty list that take the current or the next place, and
grants that append; the last cell of a block with POP and with FREE; a POP
answer in the cycle in which the same queue finishes a block; resets in
mid-operation and the first cycle after them, also after test mode; the scan
test enable of the new gates; the grant and latency budgets. A width fault in
the first version of the entry update (an inversion inside a size cast) was
found by the testbench before the review, and the reviewed version has the
fix (run R17, section 3).

7 Review of the two-port derivative
===================================

The derivative ``pbuf_top_2p`` (specification, section 17) changes the
architecture of the pool, so its plan got the same review. It was reviewed on
the requirements, the plan and the released specification's sections on the
pool, return path, resets, floorplan, clocks and budgets, by working concrete
cases through them, and found the following faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - A fetch's four cells return back to back into one bank queue, the
       two-port writer writes them in four successive cycles, and the
       cluster gets ``arrive_valid`` in four successive cycles, while the
       reused partition's interface takes at most one in two.
     - serious
     - The top holds the notices in a queue per cluster and releases at
       most one to a cluster in two cycles. The depth of 18 is derived from
       a run of 32 cells, and a bank queue is held while a notice queue of
       one of its clusters has fewer than five free places.
     - The assertion ``arrival_pacing`` at every partition's
       ``arrive_valid`` pin in every run of the derivative. The workload's
       credit check with seeds 1 to 12 in both simulators.
   * - D2
     - The pending check relied on a bank queue being read at most every
       second cycle. With successive reads, a second copy of a cell checked
       in the cycle after the first copy's accept still finds the pending
       bit set, is written again and sends a second arrival.
     - moderate
     - The check also drops an entry whose cell equals the cell accepted in
       the previous cycle, and counts it in EPOCH_DROPS.
     - The bounded property of ``formal/return_repeat`` on the derivative's
       read side, with the allocator's pending map and a copy right behind
       the accepted one (``make formal-repeat``). ``make
       formal-repeat-broken`` runs it on the base's check with successive
       reads and passes only when the property fails. The locked bench has
       no such case.
   * - D3
     - A column's read port was enabled for its turn's cluster in every
       cycle, so an idle cluster's stale address met the rewrite of that
       cell after its block was freed and fetched again, a read and a write
       of one word at one edge. In shift the enables come from shifting
       flops.
     - moderate
     - Read ports are enabled only for a cluster that reads, and none while
       ``scan_en`` is high. The project's own model of the register file,
       with the macro's pins, returns unknown data on such a collision.
     - The assertion ``read_never_meets_write`` in every run of the
       derivative, the model in the RTL and gate-level runs, gate-level runs
       from random starts, and the scan shift check through every chain.
   * - D4
     - The cell estimate leaves out the tied write masks and undercounts the
       select. One tie cell for each of 2,048 more mask pins adds 2,048
       cells, and a 4:1 select costs at least one more cell per bit over 512
       bits, so the plan's 1,500 is at least 1,000 short.
     - moderate
     - A few tie cells per macro, every item counted at the first
       synthesis, a ceiling of 38,280 cells (twice the derivative's
       estimate), and the hold-buffer budget rechecked with about 2,600
       register-driven macro input pins.
     - The first synthesis's cell count by item against the ceiling, and the
       hold-buffer report by cause with the macro-pin share apart.
   * - D5
     - The requirements name 27 macros and give no power for a 128x64
       two-port register file, and 80 mW doubles the load of a pool that
       still makes 16 accesses a cycle.
     - minor
     - None for the macro set, which is the derivative's purpose, and the
       base keeps the required 27. The 2.5 mW per macro stays, because in a
       run of returns to one bank half a file makes 1.5 accesses a cycle
       against a single-port macro's one. The specification marks it as its
       estimate.
     - The derivative's static IR run with 2.5 mW per pool macro, against
       the top's share of 2.5%.

Cases worked without a fault: the addressing (bank (k + t) mod 2, half from
block bit 5, 32 x 128 x 64 bits for 512 cells), the band's fit in the
outline, the pin access of the register files' left-edge pins from a 12 um
channel, the read path in one cycle at SS with the early macro clock, and the
credit loop at 13 cycles while the writer and the notice queues have room.

8 Review of the gated pool clocks
=================================

The derivative's pool clocks are gated at their port enables (specification,
section 17.12), which changes its clock network, hold budget and power, so the
change got the same review. It was reviewed on the requirements, the
derivative's specification, its pool and return RTL, the register file's
Liberty and the records of release 1.4, by working concrete cases through
them. The gated pool reads and writes what release 1.4's pool does, and the
faults found lie in the clock network, the hold budget and the power target.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The common clock-gate wrapper holds a one-times gate, which the
       flow's don't-use list keeps from being resized. Beside a register
       file it drives about 28 fF, and the kit's SS view gives it about
       400 ps of output transition, against the top's clock-path limit of
       100 ps and the file's characterized 227 ps, at all 64 gated pins in
       both modes.
     - serious
     - The derivative's own wrapper ``pbuf_macro_clock_gate`` holds an
       eight-times gate of the kit, which the same view gives about 45 ps
       into that load. Each gate stands beside its file's clock pin.
     - The project's ``clock_slew`` check at every clock-network pin, the
       64 gated pins included, on the tree stage's database and on the
       routed layout, at SS, TT and FF in both modes, with the worst pin
       against the 90 ps of the 10% margin. Run R24: 83.7 ps at the tree
       stage and 82.3 ps after routing, the gated network at most 44.2 ps.
   * - E2
     - With the 40 ps lead ending at the gate's clock input, each file pin
       gets its clock one gate delay later and trails its registers at FF.
       The pool's register-driven input pins would need that delay again in
       hold buffers, an estimated 8 to 12% of the top's standard-cell area
       against its budget of 10%.
     - serious
     - The lead is defined at the file's clock pin, gate included. The
       branch reaches the gate's clock input earlier by the gate's delay,
       and the gate's enable, which starts at registers, meets its setup
       against that earlier clock.
     - The tree stage's lead at each of the 64 file clock pins at FF, and
       the hold-buffer report by cause, with the macro-pin share against
       release 1.4's 0.46% (run R23). Run R24: leads 34.5 to 46.1 ps at the
       tree stage and 29.1 to 41.8 ps after routing, macro-pin share 0.21%
       (run R25).
   * - E3
     - The power target counted the fixed 2.5 mW per pool file that the
       sign-off configuration adds for the IR analysis. No gate moves those
       80 mW, so the pool's power could fall only to about 50% of release
       1.4's, and the target of 35% could not be met.
     - serious
     - The target is on the files' power without the fixed figure, with the
       gates' own power counted. It is at most 40% of release 1.4's on the
       same workload, and the block's power falls by at least 100 mW from
       373.4 mW (run R23).
     - The pool files' and gates' power summed from the sign-off power
       run's per-instance figures, release 1.4 against the new layout on the
       same workload (the project's ``pool_power`` check). Run R25: 29.1 mW,
       16.5% of release 1.4's 176.6 mW, block 225.1 mW.
   * - E4
     - Gating the return FIFO's files too would cost more than it saves.
       Their write clocks are on ``mc_clk``, whose tree needs delay stages
       to give the return SRAMs any lead. A gate there takes that lead from
       the 639 write-side input pins and moves the shift-mode offset between
       the ``mc_clk`` and core trees, while at one cell a cycle the nine
       files work in nearly every cycle and their 18 gates would save about
       7 mW.
     - moderate
     - The return FIFO's files stay ungated, and the specification says why.
     - The return files' power beside the pool's in the same table, release
       1.4 against the new layout. Run R25: 49.7 mW in both.
   * - E5
     - The pool's gates were to be closed in shift. Their test enable is
       ``scan_en``, which opens every gate in shift, and the write enables
       then come from shifting flops.
     - minor
     - The gates follow ``scan_en`` as every other clock gate does, so in
       shift the files are clocked as in release 1.4 and the read enables
       stay low.
     - The scan shift check through every chain. The assertions
       ``read_never_meets_write``, ``read_gate_open`` and
       ``write_gate_open`` in every run of the derivative. The proof of
       ``formal/pool_gating`` (bounded check, k-induction and
       property-directed reachability) that the gated pool's outputs equal
       release 1.4's under the same inputs, with broken copies whose gate
       opens a cycle late or on another port's enable, which must give a
       counterexample (formal notes, section 8). The scan shift check passed
       on all 40 chains in run R25.

Cases worked without a fault: each gate's enable against its port's enable,
both formed from registers, with at most one read port and one write port of
a column enabled in a cycle, the read data used only in the cycle after a
read, so that outputs held between gated edges change nothing, the file
model's enables sampled at the gated edge as before, every enable through
the synchronous resets, clean pulses from the latch-based gate from the first
edge after it opens, the enable paths against the early gate clock,
``scan_en`` held at 0 in the functional constraints, the cell count (64 gates,
about 0.2%) and the IR drop, which only falls.

9 Faults found at the ports of release 1.5
==========================================

Directed benches and proofs at the top's ports of release 1.5 found the
following faults. The mends of the return path, the epoch's joint reset and
the APB crossing change no port and no register, and were reviewed on the
specification, the interface description and the RTL of both tops by
working the failing cases through them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Every port ready and one queue per cluster scheduled at full rate. A
       cluster then holds more than half its share, so each new entry was
       fetched exactly, one to three cells, and every such block of a queue
       with both places taken cost an APPEND and a POP. The pointer pipeline
       fell behind and POP answers missed their read slots: figure 725 to
       746 with ``more`` = 3 or 0, on both tops and at 16 queues.
     - serious
     - A listed pick that would fetch fewer than four cells waits while its
       first uncovered departure is 28 or more entries from the head, and
       later picks wait behind it. Nearer the head the earlier rules apply.
       G1 and G3 in section 10 changed this rule.
     - ``make read-slots`` (CI) and ``make read-slots-all``: 1,000 in every
       single-queue run of run R26 but ``more`` = 0 at 200 cycles, 999.
   * - F2
     - ``core_clk`` and ``mc_clk`` at 1.0 GHz with coinciding edges, the
       backlog returned one cell a cycle. A cell taken by the input register
       at ``mc_clk`` edge n has its credit taken by the controller at edge
       n + 14 on both tops, one more than the 13 of specification section
       15.4, so a controller that reuses each credit after 19 cycles waits
       one cycle in 33.
     - moderate
     - The ``mcr_credit`` register is loaded from the owed count with the
       cycle's credits included, which removes one step. The loop is 13
       cycles at coinciding edges and 12 at other phases, every credit is
       returned once, and the delay against torn pointer samples stays.
       Section 15.4 lists the chain as built.
     - The return port bench's credit loop test (``make return-port``) at
       ``mc_clk`` phases of 0, 1, 250, 500, 750 and 999 ps on both tops:
       release 1.5 gives 14 at 0 ps and 13 elsewhere, the RTL 13 and 12.
       A copy with the pulse a cycle late fails it (``make
       return-port-broken``).
   * - F3a
     - The epoch at 1, 2 or 3, ``mc_rst_n`` asserted for 33 cycles and
       ``core_rst_n`` asserted 0.2 to 1.2 ns before ``mc_rst_n`` rises. The
       core's alive flag crosses after the ``mc_clk`` side has left reset,
       which counts the core reset as a second advance, so STATUS reads
       epoch 2.
     - serious
     - A core reset that began before the joint reset ended is marked and
       not counted. The mark ends once the ``mc_clk`` side sees the core
       out of reset and alive, so the next core reset alone still advances
       the epoch (sections 9.3 and 10.3).
     - The return port bench's joint reset test, both orders, the report's
       six leads of 0.2 to 1.2 ns and gaps of up to 0.8 ns (1.8 ns with the
       ``mc_clk`` reset first), three start epochs, at phases 0 and 370 ps on
       both tops: release 1.5 ends at epoch 1 in 18 of the 36 cases with
       leads, the RTL in all 63 cases. A copy that never sets the mark fails
       it.
   * - F3b
     - As F3a with the advance request seen as 1 by the ``mc_clk`` side.
       The joint reset clears the acknowledge to 0, and the stale request is
       granted before the core reset reaches that side, so STATUS reads
       epoch 3.
     - serious
     - The joint reset loads the acknowledge with the request that it sees.
     - The same joint reset test, whose start epoch 2 leaves the request
       at 1. A copy that clears the acknowledge fails it with the ``mc_clk``
       reset first and gaps of 1.2 and 1.8 ns.
   * - F3c
     - The joint condition gated the two raw reset pins into the
       asynchronous clear of the epoch's synchronizer. A release of one
       reset as the other asserts gives a pulse of any width, which can
       clear the stages partly or leave them metastable, and the epoch
       registers can then take different values in one cycle.
     - serious
     - The epoch's synchronizer takes the core reset alone in ``mc_clk``.
       The joint reset is the overlap of its output and the synchronized
       ``mc_clk`` reset, sampled by a two-flop synchronizer, and the
       crossing waiver names that structure.
     - The proof of ``formal/reset_pulse`` that every low pulse on a reset
       synchronizer's asynchronous clear spans an edge of its clock, with
       pins no shorter than their minimums: release 1.5 fails it on both
       tops, the RTL passes it unbounded on both, and the copy with the
       gated pins fails (formal notes, section 9).
   * - F4
     - An APB read is performed at ``core_clk`` edge t0 and ``core_rst_n``
       is asserted about two ``pclk`` cycles later. The reset clears the
       read data and sets the error word while the ``pclk`` side may load
       both at an unrelated edge, so PRDATA can mix the register's bits with
       zeros and PSLVERR can be low or metastable. The reset's own toggle
       change could also be taken as an answer.
     - serious
     - The response words change only with an answer and keep their value
       through a core reset. The ``pclk`` side sends its view of the core's
       alive flag back, and a core reset clears the response toggle only
       after that view has fallen. The ``pclk`` side takes an answer only
       while it sees the core alive. Access latency is unchanged.
     - The proof of ``formal/apb_response`` with a synchronizer model that
       may resolve one edge late: release 1.5 fails at step 101, the RTL
       passes to depth 160, and copies that load the words in reset or clear
       the toggle early fail (formal notes, section 10). The unbounded run
       is not established. The bench's reset
       test keeps its longest access at 16 ``pclk`` cycles.

10 Faults found at the ports of release 1.6
===========================================

Directed runs at the top's ports of release 1.6 found the following faults
in the fetch policy. The mend adds one port pair to the partition
(``lists_held`` and ``lists_elsewhere``) and changes the count rules of
specification section 6.2. It was reviewed against the requirements and
the specification apart from its design, by working the failing cases and
further schedules through the read slot bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - All eight clusters busy, each serving two to four queues strictly in
       turn, packets of 1 to 8 cells, controller at 20 to 40 cycles. A queue
       that takes every second or fourth entry reaches 27 entries from the
       head with one to three uncovered departures, and the exact rule
       listed them as blocks of one to three cells, two pointer operations
       each: the operation queue was full in 940 to 1,348 of 4,000 cycles
       and the figure was 778 with two queues, 840 with three and 970 with
       four.
     - serious
     - While another cluster lists, a short listed pick waits at 28 entries
       or more and, from 16 to 27 entries, leaves only with an allowance
       (at most two, one earned per eight departures), which caps short
       listed blocks at 0.25 operations a cycle across the block. Below three
       quarters of the share a listed pick takes every cell that ``more``
       shows.
     - ``make read-turns`` (CI): 1,000 with two to six queues in turn,
       both values of ``more``, both tops and 16 queues.
       ``read-turns-broken`` fails ``turn2`` without the wait (763) and
       without the allowance limit (777).
   * - G2
     - Sixteen queues in turn, each with two departures 16 entries apart in
       the window, one cluster or eight. Above half the share the exact
       rule covered both departures with one block, held until the second
       was read, so sixteen queues needed sixteen blocks and one queue at a
       time was left to the head reserve: 756 with eight clusters, 828 with
       one, 897 with the controller at 5 to 10 cycles, and 594 for single
       cells of all 16 queues at 90 cycles.
     - serious
     - Above half the share a queue that holds no block takes one cell
       unless its latest entry came right after another of its own, as a
       packet's cells do. The deficit unit keeps that flag per queue.
     - ``make read-turns``: 1,000 in every sixteen-queue run.
       ``read-turns-broken`` fails ``turn16`` with exact counts (756).
   * - G3
     - One cluster alone with one queue at full rate. Release 1.6's wait held
       every listed pick short of a block at the window's tail whatever the
       load, so requests left up to 39 cycles after their entry (38 with
       ``more`` = 3) with the share free, against the 12 cycles of the
       requirements.
     - serious
     - The wait applies only while another cluster holds listed blocks, and
       listed picks take the cells that ``more`` shows, so a cluster alone
       never waits for a listed block.
     - ``make read-turns``: the ``alone`` runs, whose every request must
       leave within 12 cycles unless the share was at its limit in between:
       10 cycles at most with ``more`` = 3. With ``more`` = 0 a queue alone
       needs a block per departure, and the share paces it (section 15.3).
       ``read-turns-broken`` fails ``alone1`` with contention always seen.

11 Faults found at the ports of release 1.7
===========================================

Directed runs at the top's ports of release 1.7 found two further causes of
lost read slots in the fetch policy and one statement of the specification
that the design does not follow. The mend changes the count rules of
specification section 6.2 and adds one wait; the partition's ports are
unchanged. It was reviewed against the requirements and the specification
apart from its design, by working the failing cases and further schedules
through the read slot bench (run R31).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - All eight clusters busy, each serving five to fourteen queues
       strictly in turn with ``more`` = 0, controller at 20 to 40 cycles.
       Each queue holds the block of its next departure, so its picks took
       the exact deficit and a block covered departures 7 to 14 entries
       apart, held until the last was read. Near their shares the clusters'
       requests left in bursts, cells queued at the controller's port and
       came late: 970 to 999 on the base top, 995 to 998 on the derivative,
       970 to 999 at 16 queues (run R31, seeds 1 and 2).
     - serious
     - Above half the share a pick outside a run takes one cell unless it is
       listed, and a listed one at most two cells, so requests follow the
       reads one for one.
     - ``make read-turns`` (CI): seven to fourteen queues, both tops, 16
       queues and the controller in request order read every open slot.
       ``read-turns-broken`` fails ``turn14`` with the rule for queues that
       hold no block only (990) and ``turn7`` without the two-cell limit.
   * - H2
     - The random workload of section 15.1 in runs of one queue of up to 21
       entries, ``more`` showing 1 to 3 cells written ahead, controller at
       20 to 80 cycles, 16,000 cycles; and three queues in turn at 100
       cycles. At the start of a run a next block of one cell was followed
       at once by a listed block, whose POP, issued when the current block
       finished, had about 8 cycles to be answered and lost one read slot
       when other clusters' operations were queued ahead: 1 to 4 open slots
       of about 14,000 missed, and 1 of 3,374 with three queues.
     - serious
     - While another cluster lists, a run's pick whose grant would be the
       next block waits at the window's tail while it covers one departure,
       so the next block covers two when the run goes on. A run keeps the
       exact deficit: whole blocks in a run held cells that ``more`` showed
       far beyond the run and read the locked workload at 555.
     - ``make read-turns`` (CI): five runs of the random workload on both
       tops and at 16 queues, and ``make read-slots``: three queues at 100
       cycles, every open slot read. ``read-turns-broken`` fails the random
       run with the wait ended by deficit plus avail, and three queues
       without the wait.
   * - H3
     - Specification section 6.2 counted a pick as listed only when its
       grant would go into the top's list. The design counts it as listed
       also while its queue has a request not yet taken by the reader, so
       that request takes a place and the pick's grant the next.
     - document
     - Section 6.2 states the design's rule, and so does the comment above
       the fetch stage's ``listed``. No data or slot is lost: the pick
       fetches a block of spare cells, or waits a few cycles while another
       cluster lists.
     - None needed; the read slot runs' monitor counts a pick as listed the
       same way.
