.. ============================================================================
.. r31_queues_in_turn.rst : fetch rules for queues in turn and for runs
.. ============================================================================

==========================================================================
R31 Fetch rules for five to fourteen queues in turn and for runs, laid out
==========================================================================

1 Purpose
=========

Release 1.7 (commit 17b132a) lost read slots in two schedules that the
requirements allow, each with the controller at 20 to 40 or 20 to 80
cycles. This run finds the causes, mends them in the fetch stage and lays
out all three levels again. Design review section 11 gives the faults.

- Five to fourteen queues strictly in turn on every cluster, ``more`` = 0:
  release 1.7 read 970 to 999.
- Runs of one queue drawn from all 32 queues (the random workload of
  specification section 15.1 in runs), and three queues in turn: 1 to 4 open
  slots of about 14,000 missed, which the figure's rounding showed as 1,000.

2 Reproduction on release 1.7
=============================

The read slot bench gained a count of open slots without a read, traffic
``random`` and the option ``in_order`` (commit d0f0e8f); section 8.2 of the
testbench notes describes them. In scratch worktrees, with release 1.7's RTL
and the new bench, seeds 1 and 2 at 20 to 40 cycles gave:

====== ===================== ===================== =====================
Queues base top              QUEUES = 16           derivative
====== ===================== ===================== =====================
5      1000, 1000            1000, 1000            1000, 1000
6      1000, 1000            1000, 1000            1000, 1000
7      995.8, 991.6          995.8, 991.6          995.3, 997.9
8      1000, 995.0           1000, 995.0           1000, 1000
9      1000, 1000            1000, 1000            1000, 1000
10     998.5, 999.4          998.5, 999.4          1000, 1000
11     994.5, 996.2          994.5, 996.2          1000, 1000
12     1000, 969.5           1000, 969.5           1000, 1000
13     996.2, 995.6          996.2, 995.6          1000, 1000
14     990.0, 996.4          990.0, 996.4          1000, 1000
====== ===================== ===================== =====================

The derivative with fourteen queues read every open slot in seeds 1 to 8
with the model's random return order but seed 4 (one missed), and in seeds
1 to 3 in request order. The random workload (runs up to 21 entries, favour 0
and 50, seeds 1 to 4, 16,000 cycles) missed 0 to 4 open slots in each of the
24 runs on both tops and at 16 queues, and three queues in turn at 100 cycles
(offset 0) missed 1 of 3,374.

A probe bound into the reader (scratch, not kept) printed each missed slot
with its queue's grants, POPs, answers and reads. Every miss of the random
and three-queue runs had one shape: a current block, a next block of one
cell whose departure came right after it, and a listed block right after
that. The POP for the listed block left when the current block finished, at
read slot S, and its answer reached the reader's input register at S + 14,
while the read at S + 16 needs it by S + 13. In the random run the POPs took
2 to 7 cycles from the finish to the pointer unit's acceptance (2 in 3,190
of 3,849) and 4 to 9 cycles to the answer. The next blocks of one cell came
from the second entry of a run, which took the exact deficit of one.

3 Variants
==========

Each variant was a scratch edit of ``cluster_fetch.sv``, judged by the read
slot runs above and the runs of ``read-turns`` and ``read-slots-all``.

===================================================== ==========================================================
Variant                                               Outcome
===================================================== ==========================================================
V1: above half the share one cell for any pick        5 to 14 queues read every slot but seven on the base
outside a run that is not listed (release 1.7: only   (996, 997): listed picks that waited took the exact
a queue without a place)                              deficit of 3 cells in bursts (the swing above)
V1 without the hold                                   seven queues 998 to 999; the hold is not the cause
V3: one cell for listed picks too                     seven queues 1,000, six queues 812 with the operation
                                                      queue full in 117 cycles: when no cluster listed, all
                                                      clusters listed one-cell blocks at once
V3 with contention always seen                        six queues 840
V8a: V1 and at most two cells for listed picks        every turn run 1,000 on both tops and at 16 queues, in
outside a run                                         request order, at 60 cycles; random runs as release 1.7
V9: V8a and whole blocks in a run                     every random run 1,000 with no missed slot; three queues
                                                      still missed 1
V10: V9 and the wait of a run's next block            every run read every open slot but ``written_200``
V10 with the wait also for queues without a place     ``pair_150`` missed 1 of 3,390; the condition stays
V10 without the whole blocks in a run                 the random runs missed 1 or 2 slots in 11 of 24
V11: V8a and the wait of a run's next block while it  every run read every open slot but ``written_200``, the
covers one departure (deficit 1)                      same figures as V10 in all 218 runs, locked workload
                                                      1000 on both tops
V11 with the wait ended by deficit plus avail         the random runs missed 1 or 2 slots in 5 of 24
V11 without the wait                                  the random runs missed 1 to 4 slots in 19 of 24, three
                                                      queues 1 of 3,409
===================================================== ==========================================================

With V1 and seven queues on the base, a probe of the controller model's
outstanding cells showed them swinging between about 15 and 93 with a
period of about 250 cycles, in step across all eight clusters, with requests
of three cells in the rising part; a missed cell had been requested 121
cycles ahead of its slot and arrived 127 cycles after its request.

V10 is commit 05cfebf, which was laid out (section 4). Its sign-off read
the locked workload at 555 cells per 1000 slots, egress utilization 0.56
(release 1.7: 1000 and 0.97), which the read slot runs do not send: the
locked workload writes all of a cluster's 360 cells before it starts, so
``more`` shows cells of a queue's later packets, far beyond the run, and a
run's whole block held them until those departures came. V11 takes the
exact deficit in a run again and ends the wait on the deficit alone
(commits 12e53dd and 2637d8d, the second keeping the two-cell limit out of
runs, which V10 never reached). V11 is the design of this run.

With V10, and then V11, at 20 to 40, 60 and 90 cycles and 1 to 32
queues in turn, both tops gave specification section 15.5's second table;
the first table's latencies gave the same figures as run R28, including one
missed slot at 200 cycles with one queue and ``more`` = 0 and at 190 cycles
with three queues and ``more`` = 3, which release 1.7 misses too. Five to
seven queues in request order at 20 to 40 cycles, seeds 1 to 4 on both tops
and at 16 queues, read every open slot. The operation counts of
specification section 15.2 come from these runs: with six and seven queues
the pipeline is busy in 94% and 99% of the cycles, and with seven its queue
was full in 30 of 4,000.

4 Layout
========

The first ``make all`` on commit 05cfebf (V10) laid out the partition and
the derivative, and stopped at the base top's final shift check: u_cluster4's
port_clk pin read +70.6 to +86.2 ps after its core_clk pin at the slow
corner, against the window of 20 to 80. At the global routes it had read
+55.5 ps. A script read the final database: the repair on the global routes
had put a buffer (``wire22707``, BUFx2) on the 0.4 um net from
``u_port_clock_mux4``'s scan NAND to its output NAND, after the branch was
balanced. That net is constant in the functional mode, and commit 37cfdd6
keeps it as built with the tap and delay nets. The second ``make all``
(from the tops' trees) completed: the base top's shift windows read +47.3
to +63.6 ps at the slow corner and +27.0 to +36.3 ps at the fast one, the
derivative's +47.7 to +63.7 and +27.3 to +36.5. That layout's sign-off was
stopped once the partition's run showed the locked workload at 555. The
layout of V11 (commit 2637d8d) is the one signed off below.

``make all`` on commit 2637d8d laid out all three levels with no router
violation. The partition's floorplan read 58.9% of its core (own check),
and the tops' shift checks put each port_clk pin +47.0 to +63.7 ps after
its core_clk pin at the slow corner and +27.0 to +36.2 ps at the fast one
on both tops. The final DEF's md5 begin c4091c80b290 (partition),
b5e479761210 (base) and 1c48aad886b9 (derivative).

5 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` on a working build of commit c68a7b3
(design, constraints and flow of 2637d8d) signed off the partition and both
tops; the tops ran
side by side. The derivative was signed off again after its open rows were
added (``signoff run signoff/pbuf_top_2p.toml --record``), on the same
build. The verdict lines:

::

    SIGNOFF OPEN pbuf_cluster (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pbuf_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pbuf_top_2p (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks`` on the same build gave 23 passes and one failure, the
pool power check, which could not read the derivative's power run while
its second sign-off rewrote it; run again afterwards it passed (pool files
and gates 28.98 mW, 16.4% of release 1.4's, block 226.54 mW), so all 24
result lines pass.

================================= ============ ============ ============
Figure                            Partition    Base top     Derivative
================================= ============ ============ ============
Setup at SS                       +69.0 ps     +44.8 ps     +48.1 ps
Hold, worst corner and mode       +8.3 ps      +11.8 ps     +8.1 ps
Cells after synthesis             15,957       30,179       34,544
Standard-cell area                3,324.9 um2  7,416.8 um2  8,148.1 um2
Power at the workload             4.03 mW      158.5 mW     226.5 mW
Static IR drop                    0.35%        1.64%        1.06%
Locked workload figure            1000         1000         1000
Coverage, lines and branches      100, 100     99.7, 99.8   not judged
Mutants, all and control          80, 75%      96.7, 85%    not judged
================================= ============ ============ ============

Own checks: hold buffers 3.11%, 3.00% and 1.62% of the cell area; core_clk
skew and insertion at SS 20.6 and 183.0, 87.4 and 451.5, 35.3 and 407.4 ps;
worst clock pin 62.9, 81.7 and 81.7 ps; flat timing +63.5, +53.5 and +58.2
ps setup, +8.4 ps hold on each; SLVT 0.58, 8.94 and 7.86%; the partition's
floorplan utilization 58.9%.

The record run, before the derivative's open rows were added, read its
locked run ``corereset2`` failing its stimulus check in Verilator
(``SIGNOFF FAIL pbuf_top_2p``), with its coverage and mutant checks unable to run and its two
netlist runs of it failing; the base passed the same run. A Verilator build
of the locked bench with a probe (scratch) showed 107 cells outstanding at
the controller at the first core reset of the first pair, 44 at its release,
43 at the second reset and 1 at the second release, and that cell, of epoch
1, returned 2 ns after the release, before the return FIFO's sides saw each
other alive again, so it was lost without a count (specification section
10.2) and EPOCH_DROPS stayed 0. The project's simulator runs the same test
with 3 drops on the derivative and 2 on the base, and release 1.7's RTL
gives 3 drops in Verilator. Correct function is judged by the run's data,
credit and order checks, which passed.

6 Mutants
=========

The partition's mutant check with the locked bench caught 24 of 30 (bar 26)
on both designs it finished on: V10 (commit 05cfebf, 16 of 20 control
mutants) and V11
(2637d8d, 15 of 20 control mutants, in a run with ``--only
lock,design,bench,coverage,mutants`` and in the sign-off above). Release
1.7's draw had 26 of 30. On 2637d8d survivor 1 is drawn in the new
single-cell expression and survivor 28 in the run's wait, and both change
only fetch sizes and waits; survivor 14, queue 22's count of pending POP
answers written into queue 18's, was caught by the locked ``portreset``
run in release 1.7's draw. The read slot runs fail on all three
(``listed_one`` 822 with six queues, ``run_listed`` a needless wait with one
busy queue, ``pop_pending_22`` 758 with three queues), testbench notes
section 8.3. The locked bench is the only one counted at a release, so the
check is listed as open in ``tb/pending``, which the lock's pending list
allows, and no release is cut. The base top's draw caught 29 of 30 and 17
of 20 control mutants; the derivative's was not judged (section 5).
