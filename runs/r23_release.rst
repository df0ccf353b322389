.. ============================================================================
.. r23_release.rst : clean-checkout sign-off and hand-off of release 1.4
.. ============================================================================

=========================================
R23 Clean-checkout sign-off, release 1.4
=========================================

1 Run
=====

Commit 239e6f9 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff SIGNOFF_ARGS=--release`` was run
once. It built the partition, then both tops side by side (the base at eight
threads, the derivative at six), ran the sign-off command with its release
bars on the partition and then on both tops side by side, each with seven
jobs, and then the project's own checks of all three levels. It took
81 min 13 s and ended without error. ``make handoff`` followed in the same
checkout.

The partition's and the base top's final DEF and GDS came out byte-identical
to those of release 1.3 (R21), and the derivative's to those of the layout
signed off in run R22.

===================== ============== ============== ==============
File                  pbuf_cluster   pbuf_top       pbuf_top_2p
===================== ============== ============== ==============
``7_final.def`` md5   01bdb847de53   992672fbde6d   d1b74b4db834
``7_final.gds`` md5   aa69a6356a54   316dcbd8756b   6b13e32ec5c7
Equal to              release 1.3    release 1.3    R22
===================== ============== ============== ==============

The sign-off command's verdict lines, each from a run with ``--release``
(``"release": true`` in its report), were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three record checks compared their figures with ``runs/signoff.csv`` and
passed. The derivative's figures line:

::

    pbuf_top_2p: bench_cells_per_kcycle=1000 synth_cells=34404 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=8047.9 wire_length_um=1.0109e+06 power_mw=373.45 period_ns=1 setup_slack_ns=0.049147
      hold_slack_ns=0.011889 timed_endpoints=70472 exceptions=15 excepted_endpoints=360 max_delays_ns=1

The partition's and the base top's figures lines equal those of R21.

2 Project checks
================

``make own-checks`` ended with ``own-checks: 23 result lines pass, 0 N/A, 0 fail, 0 of them listed misses``.
The 15 lines of the partition and the base top equal those of R21. The
derivative's were these.

::

    PASS hold_buffers pbuf_top_2p 7_final: 2.40 % of standard-cell area (limit 10.0 %), 2547 buffers;
             crossing 0.00, macro 0.46, scan 0.01, port 1.90, other 0.04
    PASS clock_tree pbuf_top_2p 7_final: slow skew 56.3 insertion 444.4, fast skew 45.1 insertion 274.0
             (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top_2p 7_final: worst slack ps over SS, TT, FF: func setup 42.4 hold 9.1,
             shift setup 854.1 hold 9.1
    PASS slvt_share pbuf_top_2p 7_final: 4.87 % SLVT of 49166 cells (limit 25 %)
    PASS utilization pbuf_top_2p 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %)
    PASS scan_shift pbuf_top_2p: 40 chains of 63 to 1836 stages flush 96 bits each
    PASS clock_slew pbuf_top_2p 7_final: worst clkbuf_3_2__f__14890_/A 95.0 ps against 100.0 ps (core_clk),
             slow corner, func mode; clock network pins func 16135, shift 16177, extracted parasitics
    PASS reset_xsim pbuf_top_2p: 0 of 42575 control output samples unknown, 640 core_clk cycles after release

The derivative's macro clock pins lead their registers by 27.8 to 41.4 ps at
FF (tree stage log). Its worst clock-network pin, 95.0 ps, passes the limit
of 100 ps but not the 10% margin that the tree stage was to keep (R22,
section 6).

3 Hand-off
==========

``make handoff`` wrote 54 files, the views of all three levels, under
``build/handoff`` in 5 min 19 s, the derivative's as
``build/handoff/pbuf_top_2p/pbuf_top_2p.*``. The synthesized and final
netlists of the partition and the base top came out byte-identical to
release 1.3's too.

4 Not run
=========

The bench's credit table (``make credit-loop``) and the proofs ran on the
same RTL before this run (R22 and the testbench and formal notes), not in
it. ``make ci`` ran on the release commit in a clone of its own, with an empty
home folder, and passed in 12 min 11 s while the hand-off ran beside it.
