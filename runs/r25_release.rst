.. ============================================================================
.. r25_release.rst : clean-checkout sign-off and hand-off of release 1.5
.. ============================================================================

=========================================
R25 Clean-checkout sign-off, release 1.5
=========================================

1 Run
=====

Commit 66e6c85 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff SIGNOFF_ARGS=--release`` was run
once. It built the partition, then both tops side by side (the base at eight
threads, the derivative at six), ran the sign-off command with its release
bars on the partition and then on both tops side by side, each with seven
jobs, and then the project's own checks of all three levels. It took
84 min 35 s and ended without error. ``make handoff`` followed in the same
checkout.

The partition's and the base top's synthesized netlists, final DEF and GDS
came out byte-identical to those of release 1.3 (R21), and the derivative's
DEF and GDS to those of the gated layout signed off in run R24.

===================== ============== ============== ==============
File                  pbuf_cluster   pbuf_top       pbuf_top_2p
===================== ============== ============== ==============
``7_final.def`` md5   01bdb847de53   992672fbde6d   e59738062061
``7_final.gds`` md5   aa69a6356a54   316dcbd8756b   403470b80c42
Equal to              release 1.3    release 1.3    R24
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

    pbuf_top_2p: bench_cells_per_kcycle=1000 synth_cells=34526 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=8061.3 wire_length_um=1.1119e+06 power_mw=225.08 period_ns=1 setup_slack_ns=0.042769
      hold_slack_ns=0.006858 timed_endpoints=70664 exceptions=15 excepted_endpoints=360 max_delays_ns=1

The partition's and the base top's figures lines equal those of R21. The
derivative's mutants check passed at 96.7% of all mutants and 100% of the
control mutants; its one survivor inverts the test enable of one pool write
gate (run R24 section 5).

2 Project checks
================

``make own-checks`` ended with ``own-checks: 24 result lines pass, 0 N/A, 0 fail, 0 of them listed misses``.
The 15 lines of the partition and the base top equal those of R21. The
derivative's were these.

::

    PASS hold_buffers pbuf_top_2p 7_final: 1.51 % of standard-cell area (limit 10.0 %), 1615 buffers;
             crossing 0.00, macro 0.21, scan 0.00, port 1.26, other 0.04
    PASS clock_tree pbuf_top_2p 7_final: slow skew 49.1 insertion 415.0, fast skew 36.8 insertion 255.6
             (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top_2p 7_final: worst slack ps over SS, TT, FF: func setup 34.5 hold 8.1,
             shift setup 816.5 hold 9.1
    PASS slvt_share pbuf_top_2p 7_final: 10.56 % SLVT of 49203 cells (limit 25 %)
    PASS utilization pbuf_top_2p 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %)
    PASS scan_shift pbuf_top_2p: 40 chains of 63 to 1836 stages flush 96 bits each
    PASS clock_slew pbuf_top_2p 7_final: worst u_return_u_return_sram6_u_macro_wclk_buffer/Y 82.3 ps against
             100.0 ps (mc_clk), slow corner, func mode; clock network pins func 15737, shift 15771, extracted
             parasitics
    PASS reset_xsim pbuf_top_2p: 0 of 42575 control output samples unknown, 640 core_clk cycles after release
    PASS pool_power pbuf_top_2p: pool files and gates 29.08 mW, 16.5 % of release 1.4's 176.58 mW (limit 40 %);
             block 225.08 mW (limit 273.45 mW)

The pool power check printed the block's power by group, which the table
sets against release 1.4's run R23.

================================ ================= =================
Group                            Release 1.4 (R23) Release 1.5 (R25)
================================ ================= =================
Pool files, instance power       176.58 mW         28.87 mW
Pool clock gates                 -                 0.21 mW
Pool files, fixed figure         80.00 mW          80.00 mW
Return files                     49.69 mW          49.69 mW
Pointer SRAMs and partitions     35.81 mW          35.81 mW
Clock network without the gates  10.10 mW          7.62 mW
Rest                             21.26 mW          22.87 mW
Block                            373.45 mW         225.08 mW
================================ ================= =================

The clock-slew check reads the layout after routing. The tree stage's worst
pin, 83.7 ps at SS, and the pool clock pins' leads at FF, 29.1 to 41.8 ps
after routing, come from the same layout's run R24 (section 3).

3 Hand-off
==========

``make handoff`` wrote 54 files, the views of all three levels, under
``build/handoff`` in 6 min 28 s, the derivative's as
``build/handoff/pbuf_top_2p/pbuf_top_2p.*``.

4 Not run
=========

The bench's credit table (``make credit-loop``), the directed notice-queue
bench and the proofs ran on the same RTL before this run (testbench notes
sections 6.6 and 6.7, formal notes section 8), not in it. ``make ci`` ran on
the release commit in a clone of its own, with an empty home folder, and
passed in 22 min 23 s while the hand-off ran beside it. The gated pool's
proof and its broken copies took about 6 minutes of that.
