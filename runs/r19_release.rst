.. ============================================================================
.. r19_release.rst : clean-checkout sign-off and hand-off of release 1.2
.. ============================================================================

=========================================
R19 Clean-checkout sign-off, release 1.2
=========================================

1 Run
=====

Commit 90e1d19 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff`` was run once. It built both
levels from synthesis, ran the sign-off command on the partition and then
on the top, each with eight jobs, and then the project's own checks. It
took 68 min 25 s and ended without error. The partition's and the top's
final DEF and GDS came out byte-identical to those of R18.

The sign-off command's verdict lines were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared their figures with ``runs/signoff.csv`` and
passed. The figures line of each level:

::

    pbuf_cluster: bench_cells_per_kcycle=1000 synth_cells=16077 die_area_um2=5486.7 core_area_um2=5164.8
      cell_area_um2=3328.4 wire_length_um=94779 power_mw=3.7705 period_ns=1 setup_slack_ns=0.053079
      hold_slack_ns=0.008844 timed_endpoints=25534 exceptions=11 excepted_endpoints=166 max_delays_ns=2.176
    pbuf_top: bench_cells_per_kcycle=1000 synth_cells=30253 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=7679.6 wire_length_um=9.4446e+05 power_mw=157.38 period_ns=1 setup_slack_ns=0.003347
      hold_slack_ns=0.011844 timed_endpoints=63593 exceptions=15 excepted_endpoints=360 max_delays_ns=1

2 Project checks
================

``make own-checks`` ended with ``own-checks: 15 result lines pass, 0 N/A, 0 fail, 0 of them listed misses``.

::

    PASS hold_buffers pbuf_cluster 7_final: 3.78 % of standard-cell area (limit 8.0 %), 1663 buffers;
         crossing 0.18, macro 0.00, scan 2.83, port 0.19, other 0.59
    PASS clock_tree pbuf_cluster 7_final: slow skew 10.9 insertion 185.2, fast skew 9.0 insertion 106.0
         (limits skew 80 ps, insertion 350 ps)
    PASS flat_timing pbuf_cluster 7_final: worst slack ps over SS, TT, FF: func setup 42.4 hold 9.1, shift
         setup 1172.7 hold 9.1
    PASS slvt_share pbuf_cluster 7_final: 0.33 % SLVT of 19041 cells (limit 25 %); RVT 18346, LVT 632, SLVT
         63
    PASS utilization pbuf_cluster 7_final: outline 90.72 x 60.48 um, ratio 1.5000 (target 1.50 +- 0.5 %);
         utilization 58.5 % at floorplan (target 58.0 +- 1.0), 60.2 % placed, 64.4 % at 7_final
    PASS scan_shift pbuf_cluster: 4 chains of 91 to 1624 stages flush 96 bits each
    PASS clock_slew pbuf_cluster 7_final: worst clkbuf_0__05030_/A 54.9 ps against 80.0 ps (core_clk), slow
         corner, func mode; clock network pins func 5930, shift 5930, extracted parasitics
    PASS hold_buffers pbuf_top 7_final: 6.25 % of standard-cell area (limit 10.0 %), 5867 buffers; crossing
         0.00, macro 3.51, scan 0.02, port 2.51, other 0.21
    PASS clock_tree pbuf_top 7_final: slow skew 49.2 insertion 428.4, fast skew 43.7 insertion 273.6
         (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top 7_final: worst slack ps over SS, TT, FF: func setup 6.7 hold 9.1, shift setup
         829.4 hold 8.7
    PASS slvt_share pbuf_top 7_final: 7.23 % SLVT of 48629 cells (limit 25 %); RVT 41329, LVT 3782, SLVT
         3518
    PASS utilization pbuf_top 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %);
         utilization 11.5 % at floorplan, 13.0 % placed, 14.8 % at 7_final
    PASS scan_shift pbuf_top: 40 chains of 63 to 1699 stages flush 96 bits each
    PASS clock_slew pbuf_top 7_final: worst u_core_clock_mux.u_nand_scan/A 98.8 ps against 100.0 ps
         (scan_clk), slow corner, shift mode; clock network pins func 14527, shift 14557, extracted parasitics
    PASS reset_xsim pbuf_top: 0 of 42575 control output samples unknown, 640 core_clk cycles after release

3 Hand-off and release bars
===========================

``make handoff`` followed in the same checkout (2 min 47 s, 36 files).
``signoff run --release`` ran on the partition beside the top's sign-off of
``make signoff``, once the partition's own had ended, and on the top beside
the last part of ``make signoff`` (45 min 36 s), each into its own folder
under ``build/signoff-release/``. Both reports mark the run as a release run,
with nothing open or left out.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Not run
=========

The comparison of the top's views with flat timing (R10) was not repeated on
these layouts; the project's flat timing check passed on them (section 2).
