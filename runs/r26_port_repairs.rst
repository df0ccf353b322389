.. ============================================================================
.. r26_port_repairs.rst : repairs of the faults found at the ports of 1.5
.. ============================================================================

==============================================
R26 Repairs at the ports, and the top's supply
==============================================

1 Faults and tests
==================

Directed benches and proofs at the top's ports of release 1.5 found five
faults, and the tops' grids used M8 and M9 against the top's M1 to M7. Each
fault is mended on both tops, and in the partition where it lay. Each has a
test of the project beside the locked bench, which is unchanged, and each
test fails on release 1.5's RTL and passes on the RTL of this run. The
rows of design review section 9 give the failing cases.

============================= ===================================== ====================== ======================
Fault                         Test                                  Release 1.5            This run
============================= ===================================== ====================== ======================
Read slots lost to the        ``make read-slots``, one busy queue   726 to 734             1000
pointer pipeline (F1)         per cluster, ``more`` 3 and 0, both
                              tops and 16 queues
Credit loop one cycle long    ``make return-port``, credit loop at  14 at aligned edges,   13 and 12, 256 credits
(F2)                          six ``mc_clk`` phases, both tops      13 elsewhere           for 256 cells
Joint resets leave epoch 2    ``make return-port``, joint resets,   18 of 36 overlaps, 0   63 of 63, and epoch 2
or 3 (F3a, F3b)               both orders, phases 0 and 370 ps      of 27 gaps at epoch 1  after the next core
                                                                                           reset alone
Joint reset from raw pins     ``make formal-reset-pulse``           fails at step 11       bounded and unbounded
(F3c)                                                                                      pass
APB words change in the       ``make formal-apb-response``          fails at step 101      passes to depth 160
crossing (F4)                                                                              (unbounded run not
                                                                                           ended in 1 hour)
Assertions judge scan shift   ``make scan-exit``, both tops         10,406 and 10,377      0 failed assertions
(F5)                                                                failed assertions
============================= ===================================== ====================== ======================

Each test's broken target shows it failing on a bad input: a credit pulse
one cycle late, a joint reset that marks no core reset or clears the
acknowledge, the pins gated together, response words loaded in reset or a
toggle cleared early, a reader armed by its reset alone or disabled by
``test_mode`` alone, and corrupted cells or a fetch that never sees a listed
grant.

2 Read slots
============

With one busy queue per cluster, a cluster holds more than half its share,
where the fetch made exact requests of one to three cells. Every such block
of a queue with both places taken cost an APPEND and a POP, close to two
pointer operations per cell, against one operation per cycle for the block.
The pointer SRAMs are single-port, and a listed block needs a read and a
write of each, so no pipeline of this structure serves one-cell blocks at
full rate. The repair is in the fetch policy (specification section 6.2):
a listed pick that would fetch fewer than four cells waits while its first
uncovered departure is 28 or more entries from the head, and later picks
wait behind it. The reader registers which queues have both places taken,
and the ranking passes the picked departure's window slot.

The directed bench counts the pointer operations at the top. With ``more``
= 3 at 200 cycles, release 1.5 made 1,362 APPENDs and 1,363 POPs in 4,000
cycles, stalled 1,275 cycles and had its operation queue full in 646; this
run made 913 and 912, stalled 444 cycles, and the queue was never full.

The threshold was chosen by measurement, at a controller latency of 200
cycles with ``more`` = 0 (figures of section 15.1).

========= ============= ============== ========================================
Threshold One queue     Two queues     Locked bench
========= ============= ============== ========================================
16        999           762            ``latency`` and ``workload`` fail
20        999           824            ``workload`` order check fails
24        999           915            pass
28        999           998            pass (chosen)
29        1000          999            pass, three-cell blocks, operation queue
                                       full in 3 cycles
30        734           757            pass
========= ============= ============== ========================================

The rows of 16, 20 and 30 were measured before a deadlock was mended, in
which a hold set by a pick with stale counters stopped one cluster in the
locked workload; the hold now ends when its departure is covered and a stale
pick sets none. A first form of the rule fetched whole blocks with spare
cells above half the share, which mended ``more`` = 3 alone but left the
locked workload's controller without credits for 32 to 42 cycles, and was
dropped.

================================================ ============ ============
Run, seed 1, latency in core cycles              Release 1.5  This run
================================================ ============ ============
``pbuf_top``, ``more`` = 3, 40 / 100 / 150 / 200 727 to 734   1000
``pbuf_top``, ``more`` = 0, 40 / 100 / 150       727 to 734   1000
``pbuf_top``, ``more`` = 0, 200                  726          999 (miss)
``pbuf_top``, two busy queues, 100 / 150         740, 746     1000
``pbuf_top_2p``, ``more`` 3 at 200, 0 at 100     731, 725     1000
16 queues, ``more`` 3 at 200, 0 at 100           726, 734     1000
32 queues in turn, 60 / 100 / 140 / 200          1000 / 936 / 1000 / 936 /
                                                 712 / 532    712 / 532
================================================ ============ ============

The window hides about 195 cycles for departures from few queues (section
15.5), so ``more`` = 0 at 200 cycles lies beyond it. That run stays in
``make read-slots-all`` as a listed miss. The fetch proof against release
1.1 now compares the two units only in steps where the pick is not listed;
the wait and the hold are judged by the bench's monitor and by the fetch
protocol model (``fetch_listed``, 1,180,784 states, both cover properties
reached).

3 Partition area
================

The wait added 48 registers, and the partition filled 59.5% of its frozen
core at floorplan against 58% +- 1 (utilization check). The fetch register
carried four cover tags and four enables, all formed from the first tag and
the take. It now carries the first tag, and the window covers an entry of
the fetch's queue when its tag lies less than the take past it, the same
set of entries. The netlist fell from 2,709.8 to 2,645.1 um2 and the
partition to 58.3%. The fetch proof forms the reference's tags and enables
from the new unit's first tag and take and passes in all three engines.

4 Top supply on M7
==================

Both tops' grids end on their M7 straps, which are the supply pins; the M8
and M9 straps and their vias are gone. Laid out from the released floorplans
before the RTL of this run, the IR check read 1.64% and 1.45% (VDD, VSS) on
the base and 1.22% and 1.02% on the derivative, and M7 use at global route
fell from 12.60% to 11.99% on the base.

5 Layout and sign-off
=====================

All three levels were laid out from the repaired RTL with the M7 grids
(``make all``, 22 min 15 s), and ``make signoff SIGNOFF_ARGS=--record`` ran
the sign-off command on each level and then the project's own checks. The
verdict lines were

::

    SIGNOFF PASS pbuf_cluster: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pbuf_top_2p: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the figures to ``runs/signoff.csv`` instead of comparing
them. The routing check held every level's supply to its top layer (0 nets
above M7 at the tops, above M6 in the partition).

One own check failed:

::

    FAIL clock_slew pbuf_top 7_final: worst clkbuf_leaf_1__13478_/A 163.8 ps against 100.0 ps (core_clk),
         slow corner, func mode; clock network pins func 15386, shift 15416, extracted parasitics

Every corner and both modes read 158 to 164 ps at that pin, and every other
clock network pin is within the limit. The net is the tree below the clock
gate of allocator block 114. The tree builder placed its root buffer just
above partition 7, at (359.1, 138.0) um, and two of its six leaf buffers in
the channel west of the partition, at (316.1, 101.5) and (317.7, 103.1) um,
78 um away; the other four stand 55 to 65 um to the east. The router took
the wire down over the partition on M7 to the channel below it, west along
that channel and up the channel beside the partition, about 184 um. On the
placement estimate at the tree stage the worst clock network pin of the
whole top read 83.5 ps, so no rule on estimated slews at the tree stage
would have seen it. The miss was listed in ``signoff/checks/misses`` while
the step of section 7 was tried, and taken off once it passed.

The summary line of this run's own checks (``24 result lines pass, 0 N/A,
0 fail``) is wrong: a run of the clock slew check at the tree stage, made
in the same build folder while the checks ran, replaced the base top's
result file before the summary was counted. The check's own log line above
is its result.

6 Figures
=========

The table sets the layouts against release 1.5's (run R25). Sign-off
figures come from the sign-off command, the others from the project's
checks at ``7_final``.

======================================= ============= ============= ===============
Figure                                  pbuf_cluster  pbuf_top      pbuf_top_2p
======================================= ============= ============= ===============
Setup at SS (sign-off)                  +63.1 (+53.1) +51.1 (+44.2) +42.6 (+42.8)
Hold, worst corner (sign-off)           +7.2 (+8.8)   +8.0 (+4.4)   +11.6 (+6.9)
Flat timing setup, hold                 +59.3, +7.9   +61.5, +7.9   +51.1, +7.9
Hold buffers (own check)                3.16% (3.78%) 2.68% (3.05%) 2.26% (1.51%)
core_clk skew, insertion, SS            16.8, 181.0   63.3, 437.5   47.5, 408.6
Worst clock network pin, SS (ps)        55.7          163.8 (miss)  82.0
Static IR drop, worst rail              0.31%         2.12% (2.25%) 0.80% (1.30%)
SLVT share                              0.26%         7.14%         8.71% (10.56%)
Cells after synthesis                   15,812        30,215        34,541
Standard-cell area (um2)                3,292         7,519         8,037
Routed wire length (M um)               0.095         0.991 (0.948) 1.035 (1.112)
Power at the workload (mW)              3.90 (3.77)   158.2 (157.5) 225.1 (225.1)
Mutants, all and control                86.7%, 80%    96.7%, 95%    96.7%, 95%
======================================= ============= ============= ===============

The base top's worst IR node is a clock buffer in the channel between
partitions 5 and 6 on VSS (a buffer of the core clock's tree below its test
clock mux, at 208.6, 86.4 um); its VDD rail reads 1.64%. The partition's mutant score fell
because five of its survivors lie in the new fetch logic, which the locked
bench does not judge; the directed read slot bench kills four of them by
its own checks and one by its watchdog (testbench notes section 8). At the
tops a control mutant of the same logic survives (``hold_live`` held at 1
in the hold's match).

7 Repeaters on long routed clock wires
======================================

The routed-repair stage now extracts the routed design first and reads the
slew at the slow corner at every load of each clock net with 150 um or more
of wire. A load over 90 ps gets a clock buffer at the middle of the routed
path from its driver, shared by the slow loads near it, and the edits are
placed, routed and extracted before the routed repair runs
(``flow/scripts/clock_wires.tcl``). The derivative, whose worst clock pin
read 82.0 ps, keeps its routed repair as it was.

On this run's routed base top the step found nine such nets, all trees of
allocator block clock gates around partition 7, with loads from 97.96 to
163.84 ps, and put one repeater on each. The routed repair that followed
matched this run's (setup 54.0 ps over its margin against 58.7 ps, 543
buffers against 575), and the project's clock slew check on the new final
layout read 88.8 ps at worst (``clkbuf_2_0_0__13430_/A``, slow corner).
Sign-off's slack, electrical, corners, parasitics and routing checks passed
on it. The release run R27 lays the levels out again with the step and
signs them off.
