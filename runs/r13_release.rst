.. ============================================================================
.. r13_release.rst : clean-checkout sign-off and hand-off of release 1.0
.. ============================================================================

=========================================
R13 Clean-checkout sign-off, release 1.0
=========================================

1 Run
=====

Commit 2c8de48 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff`` was run once. It built both
levels from synthesis, ran the sign-off command on the partition and then
on the top, each with eight jobs, and then the project's own checks. It
took 72 min 34 s and ended without error. ``make handoff`` followed in the
same checkout (3 min 51 s, 36 files), and then ``signoff run --release`` on
each level into its own output folder. The layouts came out identical to
those of R12, with the same figures in every check.

The sign-off command's verdict lines were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's record check compared its 16 figures with
``runs/signoff.csv`` and passed, as did the top's. The figures line of each
level:

::

    pbuf_cluster: bench_cells_per_kcycle=1000 synth_cells=17803 die_area_um2=5486.7 core_area_um2=5164.8
      cell_area_um2=3478.9 wire_length_um=91587 power_mw=4.704 period_ns=1 setup_slack_ns=0.046975
      hold_slack_ns=0.008422 timed_endpoints=25422 exceptions=11 excepted_endpoints=166 max_delays_ns=2.176
    pbuf_top: bench_cells_per_kcycle=1000 synth_cells=30253 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=8077.3 wire_length_um=9.2253e+05 power_mw=164.12 period_ns=1 setup_slack_ns=0.019015
      hold_slack_ns=0.011167 timed_endpoints=63593 exceptions=15 excepted_endpoints=360 max_delays_ns=1

2 Project checks
================

``make own-checks`` ended with ``own-checks: 12 result lines pass, 2 fail,
2 of them listed misses``. The two listed misses are the partition's
utilization and the top's hold-buffer share.

::

    PASS hold_buffers pbuf_cluster 7_final: 3.81 % of standard-cell area (limit 8.0 %), 1744 buffers
    PASS clock_tree pbuf_cluster 7_final: slow skew 9.4 insertion 176.5, fast skew 10.4 insertion 102.7
    PASS flat_timing pbuf_cluster 7_final: func setup 39.7 hold 9.2, shift setup 1172.8 hold 9.2
    PASS slvt_share pbuf_cluster 7_final: 0.30 % SLVT of 20820 cells (limit 25 %)
    FAIL utilization pbuf_cluster 7_final: utilization 61.6 % at floorplan (target 58.0 +- 1.0)
    MISS utilization: every FAIL line is listed in signoff/checks/misses
    PASS scan_shift pbuf_cluster: 4 chains of 91 to 1629 stages flush 96 bits each
    FAIL hold_buffers pbuf_top 7_final: 10.12 % of standard-cell area (limit 10.0 %), 10314 buffers;
         crossing 0.00, macro 3.84, scan 3.61, port 2.44, other 0.23
    MISS hold_buffers: every FAIL line is listed in signoff/checks/misses
    PASS clock_tree pbuf_top 7_final: slow skew 63.9 insertion 462.0, fast skew 57.0 insertion 295.8
    PASS flat_timing pbuf_top 7_final: func setup 16.0 hold 9.2, shift setup 814.9 hold 9.2
    PASS slvt_share pbuf_top 7_final: 5.59 % SLVT of 53292 cells (limit 25 %)
    PASS utilization pbuf_top 7_final: outline 475.20 x 237.60 um, ratio 2.0000
    PASS scan_shift pbuf_top: 40 chains of 63 to 1699 stages flush 96 bits each
    PASS reset_xsim pbuf_top: 0 of 42575 control output samples unknown
    N/A clock_slew: none of 4 constraint files sets set_max_transition -clock_path

3 Release bars
==============

``signoff run --release`` ran on each level in the same checkout, after
``make signoff``, into ``build/signoff-release/``. Both reports mark the run
as a release run, and both passed with nothing open.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Not run
=========

The view-arc comparison of the top with flat timing (R10) was not repeated
on these layouts. The workload's return-credit check was run with seed 1
only, as the sign-off's bench runs it, so its known failures with seeds 6, 8
and 10 do not show here.
