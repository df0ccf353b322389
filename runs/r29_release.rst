.. ============================================================================
.. r29_release.rst : clean-checkout sign-off of release 1.7
.. ============================================================================

=========================================
R29 Clean-checkout sign-off, release 1.7
=========================================

1 Run
=====

Commit 17b132a was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff SIGNOFF_ARGS=--release`` laid out the
partition and then both tops side by side, ran the sign-off command with its
release bars on the partition and then on both tops side by side, each with
seven jobs, and then the project's own checks of all three levels, in
105 min 3 s. ``make handoff`` followed and wrote its 54 files in 8 min 36 s.
``make ci`` passed on the same commit in 21 min 12 s with an empty
home folder, beside it.

All three final DEF are byte-identical to those of the record run of
R28 (commit 204a99b, whose design files equal 17b132a's).

===================== ============== ============== ==============
File                  pbuf_cluster   pbuf_top       pbuf_top_2p
===================== ============== ============== ==============
``7_final.def`` md5   41184702170b   abf5e9d49aad   b2ba3cb93076
Equal to              R28            R28            R28
===================== ============== ============== ==============

The verdict lines, each from a run with ``--release`` (``"release": true``
in its report), were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared each level's figures with ``runs/signoff.csv``,
which the record run of R28 wrote, and passed.

2 Project checks
================

The project's own checks of the same run printed the lines below, ending
with ``own-checks: 23 result lines pass, 0 N/A, 1 fail, 1 of them listed
misses``, and ``make signoff`` ended with status 0.

::

    PASS hold_buffers pbuf_cluster 7_final: 2.94 % of standard-cell area (limit 8.0 %), 1302 buffers; crossing 0.14, macro 0.00, scan 2.13, port 0.25, oth
    PASS clock_tree pbuf_cluster 7_final: slow skew 22.7 insertion 184.0, fast skew 15.0 insertion 103.4 (limits skew 80 ps, insertion 350 ps)
    PASS flat_timing pbuf_cluster 7_final: worst slack ps over SS, TT, FF: func setup 51.1 hold 8.0, shift setup 1173.8 hold 8.0
    PASS slvt_share pbuf_cluster 7_final: 0.38 % SLVT of 18673 cells (limit 25 %); RVT 17771, LVT 831, SLVT 71
    FAIL utilization pbuf_cluster 7_final: outline 90.72 x 60.48 um, ratio 1.5000 (target 1.50 +- 0.5 %); utilization 59.1 % at floorplan (target 58.0 +- 
    MISS utilization: every FAIL line is listed in signoff/checks/misses
    PASS scan_shift pbuf_cluster: 4 chains of 91 to 1659 stages flush 96 bits each
    PASS clock_slew pbuf_cluster 7_final: worst clkbuf_0__05080_/A 49.5 ps against 80.0 ps (core_clk), slow corner, func mode; clock network pins func 602
    PASS hold_buffers pbuf_top 7_final: 3.06 % of standard-cell area (limit 10.0 %), 3034 buffers; crossing 0.00, macro 1.22, scan 0.00, port 1.76, other 
    PASS clock_tree pbuf_top 7_final: slow skew 82.9 insertion 425.3, fast skew 62.8 insertion 264.3 (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top 7_final: worst slack ps over SS, TT, FF: func setup 47.9 hold 8.0, shift setup 865.7 hold 8.0
    PASS slvt_share pbuf_top 7_final: 10.22 % SLVT of 46449 cells (limit 25 %); RVT 37367, LVT 4337, SLVT 4745
    PASS utilization pbuf_top 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %); utilization 11.5 % at floorplan, 12.8 % placed, 14
    PASS scan_shift pbuf_top: 40 chains of 63 to 1700 stages flush 96 bits each
    PASS clock_slew pbuf_top 7_final: worst clock_wire_repeater_023871/A 85.7 ps against 100.0 ps (core_clk), slow corner, func mode; clock network pins f
    PASS hold_buffers pbuf_top_2p 7_final: 1.88 % of standard-cell area (limit 10.0 %), 2012 buffers; crossing 0.00, macro 0.41, scan 0.01, port 1.41, oth
    PASS clock_tree pbuf_top_2p 7_final: slow skew 47.4 insertion 418.4, fast skew 46.4 insertion 265.0 (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top_2p 7_final: worst slack ps over SS, TT, FF: func setup 49.1 hold 6.9, shift setup 856.0 hold 8.0
    PASS slvt_share pbuf_top_2p 7_final: 5.50 % SLVT of 47916 cells (limit 25 %); RVT 40887, LVT 4396, SLVT 2633
    PASS utilization pbuf_top_2p 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %); utilization 12.3 % at floorplan, 13.7 % placed,
    PASS scan_shift pbuf_top_2p: 40 chains of 63 to 1838 stages flush 96 bits each
    PASS clock_slew pbuf_top_2p 7_final: worst clkbuf_7_0_0__14913_/A 73.5 ps against 100.0 ps (core_clk), slow corner, func mode; clock network pins func
    PASS reset_xsim pbuf_top: 0 of 42575 control output samples unknown, 640 core_clk cycles after release
    PASS reset_xsim pbuf_top_2p: 0 of 42575 control output samples unknown, 640 core_clk cycles after release
    PASS pool_power pbuf_top_2p: pool files and gates 28.94 mW, 16.4 % of release 1.4's 176.58 mW (limit 40 %); block 225.97 mW (limit 273.45 mW)

The partition's utilization check fails at 59.1% of the frozen core against
58% +- 1 and is a listed miss of ``signoff/checks/misses`` with its reason
(run R28 section 5).
