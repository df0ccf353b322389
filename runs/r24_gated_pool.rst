.. ============================================================================
.. r24_gated_pool.rst : gated pool clocks on the two-port pool top
.. ============================================================================

================================================
R24 Gated pool clocks on the two-port pool top
================================================

1 Run
=====

Release 1.4's derivative drew 373.45 mW at the sign-off workload (run R23),
and its 32 pool register files took 176.58 mW of instance power, 5.52 mW
each, nearly all from the 1.345 pJ that the files' typical view charges on
every edge of each clock pin. Commit f998312 gates each of the 64 pool clock
pins at its port's enable (specification, section 17.12). The derivative was
then laid out again from synthesis in a working build beside release 1.4's,
on the released partition's views, with its layout stages at six threads,
and the sign-off command ran whole on the final layout. The scripts of that
layout are those of commit de03b67.

2 Synthesis and placement
=========================

Synthesis gave 34,577 cells (sign-off counts 34,526), 122 more than release
1.4, against the ceiling of 38,280. The 64 gates are kept as instantiated.
The floorplan fixes each gate at the end of the channel row beside its
file's clock pin, 2.6 to 2.7 um from it, found from the pin by query. The
placement's trial global route read the pool's read data at +383.0 ps, its
write pins at +270.1 ps and its read addresses and enables at +342.8 ps
(release 1.4: +358.0, +286.9, +250.6).

3 Clock structure
=================

Before the tree is built the gates' clock pins leave the tree's nets, and the
files' pins stay on their gated nets. Once the register tree stands, each
column gets a macro-clock branch of its own: one BUFx12f amid its eight
gates, driving one BUFx12f beside each bank's four gates, fed from an upper
core_clk net through one repeater per 60 um. The net is picked for the
column's file pin that needs the earliest clock, among the nets that give a
lead of 35 to 50 ps at FF through the gate, nearest first, and no net that
already carries three branches is taken. Column 7 stands 318 um from the
tree's first buffer, and every later net gave it about 20 ps of lead, so its
branch taps the clock mux output ahead of that buffer. The structure holds
24 buffers, 23 repeaters and one delay cell. At most three branches hang on
any tree net, where release 1.4 put twelve on one 190 um level-2 net.

Six tree-stage trials led there. The first fed column 7 from a level-1 net
and reached only 19.6 to 21.1 ps of lead. The second allowed the root net,
and the fourth shared delay cells ahead of the column buffer. The fifth,
routed, drove eight gates from one column buffer (46 fF of clock pins over
about 70 um), and the gates' clock pins read 75.2 ps at SS and 60.3 ps at
TT. The sixth, kept, adds the bank buffers.

The project's clock-slew check sees every pin of the gated network (the
gates' clock inputs and outputs, the gated file pins and the column cells,
288 pins) in both modes. The table gives the worst pin of the whole clock
network and of the gated network alone.

=================================== ========= ========= =========
Worst clock-network pin, both modes SS (ps)   TT (ps)   FF (ps)
=================================== ========= ========= =========
Tree stage, estimated parasitics    83.7      76.4      77.8
After routing, extracted            82.3      54.3      50.0
Gated network, tree stage           44.3      29.5      21.8
Gated network, after routing        44.2      30.8      29.1
=================================== ========= ========= =========

The worst pin at SS is the output of the ``u_return_sram6`` write-clock
branch buffer on mc_clk, outside the gated network, at both stages. So the
10% margin of the clock-path limit, 90 ps, is kept at every clock-network pin
from the tree stage on, where release 1.4 read 94.6 ps at the tree stage and
95.0 ps after routing.

The leads at FF, taken at each file's clock pin with its gate included, came
to 34.5 to 46.1 ps at the tree stage and 29.1 to 41.8 ps after routing,
column 7 lowest at 29 to 30 ps (release 1.4: 27.8 to 41.4 ps). Extraction
reads the branch chains 4 to 8 ps slower than the tree stage's M5 estimate.
The gates' enables meet setup by +151 ps at SS and hold by +115 ps at FF.

4 Routing and repair
====================

Global routing after the tree read -210.3 ps of setup at SS and an
adjusted-capacity overflow of 4,539 tracks on edges that all kept free
tracks (release 1.4: 1,783). The router ended with no violation, and the
routed-database repair took setup to +50.9 ps and hold to +8.1 ps in the
flow's own report. The routed wire length is 1.112 M um against release
1.4's 1.011 M um. The first routes after the tree overflowed by 149,643
tracks against 36,793 at the placement trial, and the cause of the 10% was
not found in this run.

5 Sign-off
==========

``signoff run signoff/pbuf_top_2p.toml -j 6`` took 42 min 48 s on this
layout and ended

::

    SIGNOFF FAIL pbuf_top_2p (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The working build held no run of the partition, so ``levels`` found none
that had judged its GDS. With the partition's release 1.4 run put in place
(its GDS is the same file), ``--only levels`` passed. ``record`` failed on
the two figures that the change was meant to move, power 194.91 mW against
the recorded 373.44 mW and wire length 1.112 M um against 1.011 M um.
Without the partition's run the power also lacked the partitions' 30.17 mW.
A run of ``routing``, ``power`` and ``parasitics`` with ``--record`` then
recorded 225.08 mW and 1.112 M um in ``runs/signoff.csv``. Every other check
passed, among them the derivative's bench (26 of 26 runs), coverage (lines
99.7%, branches 99.6%), mutants (96.7% of all, 100% of control), gate-level
simulation, equivalence, crossings, DRC, LVS and IR (1.30%).

The one surviving mutant inverts the test enable of one pool write gate, so
that file's write clock runs free. It changes no output, only power, and
the locked bench cannot see it. The directed notice-queue bench counts the
edges of every pool clock pin and fails on it (testbench notes, section 6.6).

6 Figures
=========

The table sets the layout against release 1.4's (R23). Sign-off figures come
from the sign-off command, the others from the project's checks at
``7_final``.

================================================ ================= =================
Figure                                           Release 1.4 (R23) R24
================================================ ================= =================
Setup, SS (sign-off)                             +49.1 ps          +42.8 ps
Hold, worst corner (sign-off)                    +11.9 ps          +6.9 ps
Flat timing setup, hold                          +42.4 ps, +9.1 ps +34.5 ps, +8.1 ps
Hold buffers (own check)                         2.40%             1.51%
of which macro pin, port                         0.46%, 1.90%      0.21%, 1.26%
core_clk skew, insertion, SS (own check)         56.3 ps, 444.4 ps 49.1 ps, 415.0 ps
Worst clock-network pin, tree stage, SS          94.6 ps           83.7 ps
Worst clock-network pin after routing, SS        95.0 ps           82.3 ps
Pool clock pin leads at FF                       27.8 to 41.4 ps   29.1 to 41.8 ps
SLVT share                                       4.87%             10.56%
Cells after synthesis (sign-off)                 34,404            34,526
Static IR drop                                   1.41%             1.30%
Power at the workload                            373.45 mW         225.08 mW
================================================ ================= =================

The SLVT share doubled, still under the 25% limit. Setup repair after the
global route, which read 124 ps worse than release 1.4's, took more SLVT
cells; the paths were not studied one by one.

7 Power
=======

The project's ``pool_power`` check sums the sign-off power run's per-instance
figures. The table gives the block's power by group at the workload, release
1.4 against this layout, from the recorded run (partitions included). The
pool files' fixed 2.5 mW a file is the sign-off configuration's figure for
the IR analysis, which no design change moves.

================================ ================= =========
Group                            Release 1.4 (R23) R24
================================ ================= =========
Pool files, instance power       176.58 mW         28.87 mW
Pool clock gates                 -                 0.21 mW
Pool files, fixed figure         80.00 mW          80.00 mW
Return files                     49.69 mW          49.69 mW
Pointer SRAMs and partitions     35.81 mW          35.81 mW
Clock network without the gates  10.10 mW          7.62 mW
Rest                             21.26 mW          22.87 mW
Block                            373.45 mW         225.08 mW
================================ ================= =========

The pool files and their gates draw 29.08 mW, 16.5% of release 1.4's
176.58 mW, against the target of at most 40%, and the block falls by
148.4 mW, against at least 100 mW. The expectation of about 30% assumed one
read and one write per column in every cycle. The workload reads and writes
less than that, and each file now draws 0.87 to 0.93 mW. The return FIFO's
files, left ungated, are unchanged at 49.69 mW.

8 Open
======

- The routed wire length grew by 10%, and the first routes after the tree
  overflowed four times as much as in release 1.4. No limit binds, and the
  cause was not found.
- Column 7's leads read 29 to 30 ps after routing against the plan's 40 ps,
  because extraction reads its long branch slower than the tree stage's
  estimate. Hold is met, with the macro-pin share at 0.21%.
- The SLVT share rose from 4.87% to 10.56%, as above.
