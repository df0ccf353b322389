.. ============================================================================
.. r16_clock_slew.rst : clock path transition limit and the top's gated branch
.. ============================================================================

===================================================
R16 Clock path transition and the top's core skew
===================================================

1 Clock slew of release 1.1
===========================

No constraint limited the clock path transition, so the project's clock slew
check only printed N/A. The check now times every pin of each mode's clock
network (specification section 12.1). On the final layouts of run R15, with
the flow's SPEF of each corner, the worst pins at SS were these.

============ ============================================== ========== ========
Level        Pin                                            Slew (ps)  Limit
============ ============================================== ========== ========
pbuf_cluster ``clkbuf_0__04979_/A``                         52.3       80
pbuf_top     ``u_pool.u_pool_col3_bank0.u_macro/clk``       160.9      100
pbuf_top     ``clkbuf_leaf_5__13418_/A`` (gated leaf)       153.0      100
pbuf_top     ``clkbuf_2_1_0__13040_/A`` (trunk)             87.2       100
============ ============================================== ========== ========

Eighteen of the top's 36 SRAM clock pins lay between 57 and 161 ps. Their
buffers stand beside a tree driver up to 160 um away and drive the whole
wire to the 25 fF pin. SS, TT and FF differ little at these pins (160.9,
153.0 and 148.7 ps), because the wire's resistance sets the edge. The
partition passes its limit at every corner in both modes.

2 Cause of the top's skew
=========================

R14 left the skew at 84.1 ps at SS, against 63.9 ps in R13, with
``u_alloc.g_block[61].block_owner_q[6]`` as the latest register. On the R15
layout its clock path runs from the core clock mux through ten tree buffers
to the clock gate of ``g_block[61]`` at (308.7, 151.5) um. The gate drives
``clkbuf_0__13418_``, and that buffer drives six leaf buffers over one net.
Four of the leaves sit 22 to 33 um north of it with ``block_seq_q``, and two
(``clkbuf_leaf_4__13418_`` and ``clkbuf_leaf_5__13418_``, with four and
three registers of ``block_owner_q``) sit 60 um south, in the 11.7 um
channel between ``u_cluster6`` and ``u_cluster7``.

The tree stage of R13 was run again on the placement of R15 with the script
of commit 2c8de48, followed by the rest of the flow. Its tree is the same as
that of R15 at this gate, with the same cells in the same places and 48.7 ps
at the leaf buffer's input on the placement estimate in both. The routes
differ.

::

    R13 script  clknet_0__13418_: 6 loads, pins 104.9 um apart, wire 112.6 um, y 91.7 to 185.6 um
    R15         clknet_0__13418_: 6 loads, pins 104.9 um apart, wire 224.9 um, y 71.8 to 185.6 um, x to 335.2 um

The route of R15 leaves the channel and turns back over ``u_cluster7`` (44 um
of M7 against 20 um). What changed in the channel is the scan wiring that R14
stitches in the same stage. The scan input nets whose pins meet the window
x 304 to 318 um, y 100 to 145 um grew from 305 nets with 1,928 um of wire to
394 nets with 8,570 um, and the hops whose two flops both stand in the
channel's column grew from 475 (1,167 um) to 997 (4,368 um). The walk down
each tree takes the leaves of a clock gate in turn, so where a gate's leaves
lie at both ends of the channel, as here, the chain should run down the
channel and back (read from the stitch's order, not traced hop by hop). The
re-stitch thus filled the channel, the router took the gate's net
round it, and the two leaves saw a 153 ps edge at SS (238 ps on the global
routes), which made their registers the latest of the tree.

3 Change
========

Commit e926f3d sets the limits in both modes' constraints of both levels. The
top's tree stage (``flow/pbuf_top/cts.tcl``) adds repeaters in two places.

- The last net above a clock gate's leaves gets a repeater halfway to each
  leaf that lies more than 50 um from its driver, shared by far leaves that
  lie within 25 um of each other. The wire then no longer spans the channel
  from one buffer, and a way round it costs less.
- An SRAM clock buffer that stands beside a far tree driver gets repeaters
  every 60 um towards its pin, and the SRAM's lead is measured after them.

With a clock path limit in the constraints, the tree builder aims its leaves
at four fifths of the sink slew instead of at the libraries' own figure
(33.1 ps at the top, 37.5 ps in the partition). The sink slew is therefore
40 ps at the top (an aim of 32 ps) and 45 ps in the partition (36 ps).
The partition's was later set to 46.875 ps, an aim of 37.5 ps, since at 36 ps
its hold buffers rose from 3.78% to 4.09% of its cell area (run R18).

4 Runs
======

The top was laid out three times in a build folder that held the R15
layouts of both levels, on the partition's R15 views, with make at six
threads. Before the first and the second run the settings file, which every
stage reads, had changed, so make also redid the floorplan, power grid and
placement. The floorplan came out identical to that of R15 and the placement
did not. It ran at six threads where R15 ran at eight, and with the new
constraints, and which of the two moved it was not separated. The third run
kept the placement of the second.

#. Sink slew 60 ps, one repeater for all far leaves of a net (commit 7cd3749).
   The own checks passed (worst clock pin 96.5 ps, skew 50.2 ps, insertion
   438.9 ps, hold buffers 5.83%), but the sign-off command's clock and
   electrical checks, run with ``--only`` on that layout, failed:

   ::

       fail slew/func/TT: 69.931 ps (at most 60), u_alloc.g_block[32].block_seq_q[11]$_DFF_P_/CLK; 2 of 10903 pins over
       fail slew/func/SS: 1 pins over; worst load_slew23122/A 0.3202 ns (at most 0.32)

   The leaves had aimed at 48 ps, and two register pins came out over the
   sign-off's 60 ps bar for sharp edges.
#. Sink slew 40 ps. The shared repeater of ``g_block[61]`` stood between far
   leaves on both sides of its driver and drove 205 um of wire, and
   ``clkbuf_leaf_2__13418_/A`` read 133.8 ps, so the check failed.
#. Far leaves grouped by distance, as in section 3 (commit 2bc7750). This
   is the run that the figures below come from.

::

    PASS clock_slew pbuf_top 7_final: worst clkbuf_leaf_6__13040_/A 90.5 ps against 100.0 ps (core_clk),
         slow corner, func mode; clock network pins func 14981, shift 15015, extracted parasitics
    PASS clock_tree pbuf_top 7_final: slow skew 54.5 insertion 411.2, fast skew 47.0 insertion 260.5
    PASS flat_timing pbuf_top 7_final: func setup 20.2 hold 9.2, shift setup 861.9 hold 7.1
    PASS hold_buffers pbuf_top 7_final: 5.44 % of standard-cell area (limit 10.0 %), 5262 buffers;
         crossing 0.00, macro 3.18, scan 0.02, port 2.12, other 0.12
    PASS clock_slew pbuf_cluster 7_final: worst clkbuf_0__04979_/A 52.3 ps against 80.0 ps (core_clk)

The table below compares R15 with the third run. Skew, insertion and clock
slew are the project's own checks on each stage's database, with the
parasitics estimated from the placement or the global routes before routing
and extracted after it. Setup and hold are the flow's stage reports, setup
at SS and hold at FF in either mode.

================================ ========== ========== ========== ========== ========== ==========
Figure                           R15 tree   R16 tree   R15 groute R16 groute R15 final  R16 final
================================ ========== ========== ========== ========== ========== ==========
core_clk skew, SS (ps)           78.0       57.4       118.6      89.0       84.1       54.5
core_clk insertion, SS (ps)      480.2      419.4      548.5      464.0      480.7      411.2
Worst clock pin, SS (ps)         347.5      114.3      238.7      190.7      160.9      90.5
Setup, SS (ps)                   +1.0       +0.3       +1.6       -98.3      +17.6      +20.2
Hold, FF (ps)                    -109.1     +9.1       +4.6       +12.1      +6.9       +10.1
Hold buffers                     1,265      2,887      4,872      4,961      5,371      5,262
================================ ========== ========== ========== ========== ========== ==========

The worst clock pins before routing are estimates, which read the long clock
wires two or more times slower than extraction: R15's SRAM pin read 347.5 ps
on the placement against 160.9 ps extracted, and the trunk input
``clkbuf_leaf_6__13040_/A`` of the new top 190.7 ps on the global routes
against 90.5 ps extracted. At the tree stage two SRAM clock pins of the new
top read 112.5 and 114.3 ps on that estimate, over the limit, with the last
60 um stretch of wire to their 25 fF pin, and every SRAM pin stays below
61 ps after extraction. So the tree meets the limit at SS on the extracted
layout but not on the tree stage's estimate. The setup
miss on the global routes is a data path of the allocator's reissue walk
(``u_alloc.walk_block_q[5]`` to ``u_alloc.reissue_seq_q[15]``, with 269 ps in
one OA332 stage on the new placement), which the routed repair closed. R15's tree stage
report read -109.1 ps of hold at FF too.

The new top's worst clock pin is a trunk input of the core tree, 9.5 ps under
the limit at SS, and its latest register at SS is no longer behind the gate
of ``g_block[61]``.

The sign-off command's clock and electrical checks were run on this layout
with ``--only clocks,electrical``. The electrical check passed, with the
clock path limit among its bars, and the clock check failed on one register
pin.

::

    PASS  electrical   13 of 13 items passed, 337 s
    FAIL  clocks       14 of 16 items passed, 1148 s
            fail slew/func/TT: 60.968 ps (at most 60), u_alloc.g_block[32].block_seq_q[13]$_DFF_P_/CLK; 1 of 10903 pins over

The project's check reads that pin at 56.8 ps at TT. Its leaf net
``clknet_leaf_3__13389_`` joins three registers whose pins lie 32 um apart,
at the north end of the same channel, and was routed with 122 um of wire. So
the channel's scan wiring still sends clock wires round it, and the
repeaters cover only the nets above the leaves. Keeping the re-stitched hops
out of the channels, or routing the clock nets ahead of them, is the fix at
the root, and it was not tried.

5 Not run
=========

- The partition was not laid out again. Its R13 layout meets its limit, but
  its new sink slew has not been built.
- The new top was not signed off, and its GDS, views and hand-off files were
  not written. The sign-off command ran its lock and design checks on the
  changed constraints of both levels (both pass) and, on the top's third
  layout, its clock and electrical checks (section 4), which leave the
  clock check failing on one register pin by 0.97 ps at TT. No other sign-off
  check ran on it, so its scan shift and sign-off timing are unchecked.
- The repeaters' share of the change was not separated from that of the new
  placement and sink slew.
