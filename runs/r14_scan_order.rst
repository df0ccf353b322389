.. ============================================================================
.. r14_scan_order.rst : the top's scan chains along its clock trees
.. ============================================================================

===============================================
R14 Top scan chains along the clock trees
===============================================

1 Cause
=======

The top's hold buffers took 10.12% of its standard-cell area in R13, against
the limit of 10%: macro pins 3.84%, scan 3.61%, ports 2.44% and other 0.23%.
The scan share was read first, on the release layout of R13, with a scratch
script that lists each chain of hold buffers with the worst hold path through
its first buffer (the same path that the project's hold-buffer check uses to
give the cause).

- 3,301 of the 6,450 chains of hold buffers sat on a scan hop, with 3,986
  buffers, on 10,861 top flops: nearly a third of the hops.
- The two flops of such a hop stood 0.6 to 5.7 um apart, and their
  functional clock arrivals at FF differed by -4 to +7 ps (tenth to
  ninetieth percentile, over the 3,294 hops whose two flops were found). The
  two flops of none of them shared a leaf buffer.
- The hold path of the hop from ``u_pool.column_word_q[7][21]`` to
  ``u_rotator.rotated_q[0][21]`` at FF in shift shows the cause. The launch
  and capture clock paths part right after the first buffer below the core
  clock mux, and run down twelve and eleven buffers on different branches.
  With the early derate on the launch and the late one on the capture, the
  capture edge came 65 ps after the launch edge, 41 ps after the
  reconvergence credit of 24 ps. With the 8.3 ps of hold time and the 10 ps
  of uncertainty, the flop's 61 ps from clock to QN left about 1.5 ps of
  hold slack, under the flow's margin of 5 ps, and two buffers were added
  (48.6 ps of slack with them).

The chains had been stitched by location after the first placement, in rows
of four cell rows walked in turns. The tree builder clusters the flops in
small leaves (1,034 leaves, 6 to 12 flops each for half of them), so a row
walk passes from one leaf to another every few flops, and at many such
passes the two leaves belong to branches that part near the root.

2 Change
========

Commit d7db3cb stitches the top's chains again once the trees are built, in
the clock-tree stage (``flow/pbuf_top/cts.tcl``, procedure
``scan_tree_order`` in ``flow/scripts/scan.tcl``). Each domain's tree is
walked from its clock port, nearest branch or flop first at every net, and
the domain's flops are taken in that order and cut into its chains in equal
shares, as the first stitch cut its stripes. The chain heads (reset
synchronizers behind the RTL's scan path) and the rule that no chain ends on
a first synchronizer stage stay. The scan inputs are joined to the flop
outputs directly, and 166 buffers and inverters that placement repair had
put on scan branches and that were left without loads were removed. The
partition keeps its stitch, since its share is 3.81% of its 8%.

3 Run
=====

The top was laid out again from the placement of R13 (the same placed
database, since placement does not change), with the scripts of commit
d7db3cb, stage by stage at eight threads, and signed off with
``signoff run signoff/pbuf_top.toml -j 8``.

============================================ =================== ===================
Figure                                       R13 (2c8de48)       R14 (d7db3cb)
============================================ =================== ===================
Hold buffers added after the trees           5,537 + 150         1,118 + 147
Hold buffers at the end                      10,314              5,371
Hold-buffer share of cell area (own check)   10.12%              5.69%
- macro pin                                  3.84%               3.27%
- scan                                       3.61%               0.02%
- level or partition port                    2.44%               2.19%
- other                                      0.23%               0.21%
Standard-cell area                           8,077 um2           7,743 um2
Setup, SS (sign-off)                         +19.0 ps            +51.4 ps
Hold, FF (sign-off)                          +11.2 ps            +8.0 ps
Flat timing, setup / hold (own check)        +16.0 / +9.2 ps     +27.6 / +9.2 ps
core_clk skew / insertion, SS (own check)    63.9 / 462.0 ps     84.1 / 480.7 ps
Wire length                                  922,530 um          939,981 um
Router violations                            0                   0
Shift simulation through every chain         40 chains pass      40 chains pass
============================================ =================== ===================

The sign-off command passed 29 of its checks and failed the record check,
whose figures (cell area, setup and hold slack, wire length) had moved by
more than 2%. ``signoff run --record`` on the same layout wrote them to
``runs/signoff.csv`` (commit 8a619a6); the clean-checkout run that follows
compares them again.

The skew rose by 20 ps at SS, within the limit of 100 ps across levels. The
latest register is now ``u_alloc.g_block[61].block_owner_q[6]`` behind its
clock gate, whose leaf buffer ``clkbuf_leaf_4__13418_`` took 73.2 ps at SS
with 2.1 fF of load, from a slow edge on the long net of that gate's tree.
The tree is built before the chains change, so the routes of that net are
the likely cause; it was not traced further.

4 Partition area trials
=======================

The partition's utilization, 61.6% at floorplan against 58% +- 1, needs its
synthesized area to fall from 2,818.7 um2 to 2,684 um2 or less (4.8%), since
the scan flops that the floorplan swaps in add 363 um2 whatever the netlist.
Five scratch syntheses of the partition's RTL (unchanged since release 1.0),
the first with the project's synthesis script as it is and the others with it
changed in one place each, read:

============================================ ========== ============
Synthesis                                    Area um2   Against R13
============================================ ========== ============
As in the flow (high effort, balanced)       2,818.7    0
Goal area                                    2,828.4    +0.3%
Highest effort                               2,818.7    0
Clock loosened to 1,150 ps (met 1,208 ps)    2,812.5    -0.2%
Registers not kept (the sign-off's register  2,806.7    -0.4%
check could not follow such a netlist)
============================================ ========== ============

Flops take 1,452 um2 of the netlist and are kept, so the design's area does
not depend on how it is synthesized, and none of these was taken into the
flow. The item stays a listed miss.

5 Not run
=========

The partition was not laid out again. The macro-pin share, now the largest,
was left as it is: the SRAM clock pins lead their registers by -12.4 to
+51.4 ps at SS in the clock-tree stage's log, against the 40 ps of the plan,
where no tree net early enough lies within reach of the SRAM.
