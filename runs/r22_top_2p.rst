.. ============================================================================
.. r22_top_2p.rst : first layouts and sign-off of the two-port pool top
.. ============================================================================

============================================================
R22 The two-port pool top, from first synthesis to sign-off
============================================================

1 Run
=====

The derivative ``pbuf_top_2p`` (specification, section 17) was built from
its RTL at commit 7bdd78f in a working build beside release 1.3's, on the
released partition's views, with its layout stages at six threads. Four
routing passes followed one floorplan and its placement, and the sign-off
command then ran whole on the fourth layout. The scripts of that layout are
those of commit 239e6f9. The bench, the coverage and mutant runs and the two
proofs of the derivative are in the testbench notes (section 6) and the
formal notes (sections 6 and 7).

2 Synthesis
===========

The first synthesis gave 34,455 cells (sign-off counts 34,404), against the
limits' ceiling of 38,280 and the base's 30,288. The cells of each item that
the derivative adds were counted from instance names and the fan-in cones of
its registers and macro pins.

============================================================ ======
Item                                                         Cells
============================================================ ======
4:1 read selects (cones of the column registers)             2,096
Column registers                                             512
Notice queue registers                                       1,344
Notice queue logic                                           3,861
Writer registers                                             538
Writer logic (its registers' cones and the pool write pins)  884
Pool read enables and addresses                              107
Pool ring and port registers                                 138
Macros and partitions                                        51
Rest of the top                                              24,924
============================================================ ======

Synthesis ties every constant pin to one tie cell. The placement stage's
repair then gave each of the 2,048 write-mask pins its own tie cell, and
its tie merge merged none. The derivative's tie step
(``flow/pbuf_top_2p/ties.tcl``) gives each run of 32 adjacent mask pins one
tie cell in the channel, 64 in all, with the net kept from later repair. The
return SRAMs keep the base's ties.

3 Floorplan and placement
=========================

A stack of two pairs of register files is 67.2 um tall. Below the return
SRAMs it would leave 3 um of band above the partitions' north row, since
the 22.4 um of the plan's review left out the channel between the partition
rows. Each column's stack therefore stands east of its return SRAM, on its
pin side, and reaches up into the return FIFO's strip. The band keeps
108 rows (29.16 um). Column 7 stands beyond the pointer SRAMs. The return
SRAMs, pointer SRAMs and partitions lie exactly where the base puts them
(their DEF lines compared).

The first placements read -75 to -334 ps on the descriptor pass-through. The
pin placer had put ``desc_in`` and ``desc_out`` 34 um lower than in the base,
so that the pipeline and its repeaters filled the channel between the
partition rows (1,949 of its cells there against 198). The descriptor pins
are now held beside the north row. A region for the notice queues was tried
and dropped, since its global route read -423 ps with a 416% hot spot.

At placement, with scan flops, clock gates, OCV derates and uncertainty in
and ideal clocks, the worst paths at SS were these. Only the descriptor
pass-through and the egress budgets lay outside 5% of the period, and the
base's placement reads both at the same stage, where later repair closes
them.

========================================================= ============= ============
Path (SS, functional mode)                                Derivative    Base
========================================================= ============= ============
Register file clock to column register, through the 4:1   +358.0 ps     -
Register file write pins                                  +286.9 ps     -
Register file read address and enable                     +250.6 ps     -
Descriptor pass-through (trial global route)              -334.8 ps     -194.5 ps
``egress_ready`` port budgets                             -54 ps        -75 ps
========================================================= ============= ============

The read path carries the register file's 218 ps clock-to-output with the
1.1 derate of the typical-only macro (239.8 ps), so its slack is an estimate.

4 Routing passes
================

The first pass routed globally without overflow against the real capacity
but left 848 router violations, 598 of them at the top of the channel
between partitions 4 and 5 and about 170 at the top of that between 6 and 7.
M5 straps at half the base's pitch were suspected, but the pass with the
base's pitch still left 541 at the same places. The cause was the density
of cells and pins where the channels meet the band: the descriptor
pipeline's first stage, the allocator and their clock gates held 30 to 42% of
each 189 um2 corner box. Partial blockages of 25% density over the top 40
rows of each north channel brought the corners to 9 to 17 um2 of cells and
the second pass routed clean. The sign-off command's DEF reader refused the
soft partial blockage (DEFPARS-6543), so the third pass carved the partial
blockages to stop at the channels' end caps. That pass left 247 violations
above the partitions' corners beside the channel top between 6 and 7, which
soft blockages over the first 20 band rows across each channel top cured in
the fourth pass.

=================== ========== ========= =========== ======= ==============
Pass                GR setup   Final     Final hold  Router  Congestion
                    (SS)       setup     (FF)        errors  (tightest)
=================== ========== ========= =========== ======= ==============
1 (M5 at 2.7 um)    -164.2     -         -           848     136% at place
2 (corner blocks)   -58.0      +52.9     +12.4       0       106%
3 (carved blocks)   -          -         -           247     118% at place
4 (band blocks)     -86.4      +55.4     +12.5       0       108%
=================== ========== ========= =========== ======= ==============

The fourth pass took 13 min 16 s from floorplan to GDS at six threads, of
which the tree stage took about 5 min.

5 Grid and IR
=============

The grid keeps the base's M5 pitch of 5.4 um with an offset that puts two
straps of each net on every rail at a channel top (at x 107.5 and 112.9 um
between partitions 4 and 5, where the base had one at 110.46 um), and adds M5
straps at 2.7 um over the register files and SRAMs in their macro grid. The
kit's typical view of the register file draws about 5.5 mW from its two
clock pins alone, and the configuration adds the specification's 2.5 mW to
each file, so the analysis carried about 8 mW a file. Sign-off read 1.17% on
VDD and 1.41% (9.86 mV) on VSS against 2.5%; the rail at the top of the
channel between partitions 4 and 5 read 0.73%, where release 1.3 read 2.25%.
The workload's power was 373.4 mW, of which 342.1 mW in the macros' views.

6 Clock trees
=============

The base top's tree stage ran unchanged with the derivative's macro list: 84
macro clock pins (64 of the pool) come off their nets onto their own
repeater branches. The leads at FF came to 27.8 to 41.4 ps, against the
plan's 40 ps and the base's 20.4 to 41.1 ps.

The worst clock-network pin read 94.6 ps at the tree stage and 95.0 ps after
routing at SS (``clkbuf_3_2__f__14890_/A``), against the limit of 100 ps, so
the 10% margin is missed at two inputs of level-3 tree buffers. Every
register and macro clock pin reads 83.4 ps or less. The cause is one
level-2 core_clk net that spans 190 um and carries the first repeaters of
12 macro branches beside its driver. A cap of four branch taps per tree net
was tried and taken out: the branches moved to later nets and 38 of the 84
leads fell to -5.1 ps. No further attempt was made.

7 Sign-off
==========

The sign-off command ran whole on the fourth layout at six jobs in
43 min 30 s. Its first run without drc had failed only its record check, for
lack of the derivative's rows in ``runs/signoff.csv``, which a run with
``--record`` then wrote. The whole run gave::

    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_cells_per_kcycle=1000 synth_cells=34404 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=8047.9 wire_length_um=1.0109e+06 power_mw=373.45 period_ns=1 setup_slack_ns=0.049147
      hold_slack_ns=0.011889 timed_endpoints=70472 exceptions=15 excepted_endpoints=360 max_delays_ns=1

The drc check found no violation beyond the kit's stock markers. The
project's checks on this layout gave hold buffers of 2.40% of cell area
(macro pin 0.46%, port 1.90%, scan 0.01%, other 0.04%), skew 56.3 ps and
insertion 444 ps at SS, and a worst clock pin of 95.0 ps. The release run
R23 gives the figures that the README quotes.

8 Open
======

* The clock-network slew misses the 10% margin at two tree-buffer inputs
  (95.0 ps against 90 ps), after one attempt (section 6).
* The bank hold is proved (formal notes, section 7) but never reached in
  simulation: no workload run fills a notice queue beyond 5 places.
* The placement blockages at the channel tops are the derivative's own; the
  base needs none.
