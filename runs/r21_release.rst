.. ============================================================================
.. r21_release.rst : clean-checkout sign-off and hand-off of release 1.3
.. ============================================================================

=========================================
R21 Clean-checkout sign-off, release 1.3
=========================================

1 Run
=====

Commit 140d910 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff`` was run once. It built both
levels from synthesis, ran the sign-off command on the partition and then
on the top, each with eight jobs, and then the project's own checks. It
took 81 min 35 s and ended without error. The partition's final DEF and GDS
came out byte-identical to those of release 1.2 (R19), and the top's to
those of the trial layout T14 of run R20.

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
      cell_area_um2=7353.5 wire_length_um=9.4828e+05 power_mw=157.43 period_ns=1 setup_slack_ns=0.044226
      hold_slack_ns=0.004378 timed_endpoints=63593 exceptions=15 excepted_endpoints=360 max_delays_ns=1

The top's record compares with the figures of the candidate layout T11
(run R20, section 8), which this layout lies within 2% of. The top's static
IR drop read 2.25% (15.73 mV, VDD, at the top of the channel between
partitions 4 and 5), its power at the workload 157.43 mW, its mutants 96.7%
caught and its coverage 99.7% of lines and 99.8% of branches.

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
    PASS hold_buffers pbuf_top 7_final: 3.05 % of standard-cell area (limit 10.0 %), 3012 buffers; crossing
             0.00, macro 1.46, scan 0.01, port 1.44, other 0.14
    PASS clock_tree pbuf_top 7_final: slow skew 49.7 insertion 425.1, fast skew 45.5 insertion 273.0 (limits
             skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top 7_final: worst slack ps over SS, TT, FF: func setup 42.4 hold 7.7, shift setup
             800.9 hold 9.1
    PASS slvt_share pbuf_top 7_final: 7.20 % SLVT of 45580 cells (limit 25 %); RVT 37946, LVT 4351, SLVT 3283
    PASS utilization pbuf_top 7_final: outline 475.20 x 237.60 um, ratio 2.0000 (target 2.00 +- 0.5 %);
             utilization 11.5 % at floorplan, 13.0 % placed, 14.2 % at 7_final
    PASS scan_shift pbuf_top: 40 chains of 63 to 1699 stages flush 96 bits each
    PASS clock_slew pbuf_top 7_final: worst clkbuf_10_4__f__13040_/A 82.0 ps against 100.0 ps (core_clk),
             slow corner, func mode; clock network pins func 14755, shift 14789, extracted parasitics
    PASS reset_xsim pbuf_top: 0 of 42575 control output samples unknown, 640 core_clk cycles after release

3 Hand-off and release bars
===========================

``make handoff`` followed in the same checkout (3 min 23 s, 36 files).
``signoff run --release`` ran on the partition beside the top's sign-off of
``make signoff``, once the partition's own had ended (33 min), and on the top
beside the top's sign-off (47 min), each into its own folder under
``build/signoff-release/``. Both reports mark the run as a release run,
with nothing open or left out.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Against releases 1.2 and 1.1
==============================

At the top (the partition is byte-identical to release 1.2's):

========================================= ============= ============= =============
Figure                                    Release 1.1   Release 1.2   Release 1.3
========================================= ============= ============= =============
Setup at SS (sign-off)                    +51.4 ps      +3.3 ps       +44.2 ps
Hold, worst corner (sign-off)             +8.0 ps       +11.8 ps      +4.4 ps
Hold buffers (own check)                  5.69%         6.25%         3.05%
  of which macro pin, port                3.27%, 2.19%  3.51%, 2.51%  1.46%, 1.44%
core_clk skew, insertion at SS            84.1, 480.7   49.2, 428.4   49.7, 425.1
Worst clock pin, limit 100 ps             not measured  98.8 ps       82.0 ps
Flat timing setup, hold                   +27.6, +9.2   +6.7, +8.7    +42.4, +7.7
SLVT share                                7.0%          7.23%         7.20%
Static IR drop                            1.80%         1.89%         2.25%
Power at the workload                     164.1 mW      157.4 mW      157.4 mW
Standard-cell area                        7,743 um2     7,680 um2     7,354 um2
Mutants caught                            96.7%         96.7%         96.7%
========================================= ============= ============= =============

The figures that are worse than release 1.2's are explained at their causes
in run R20 and in the README: hold (the repair no longer pads), skew (one
buffer input of each SRAM branch on an upper tree net), IR drop (clock
leaves at the end of a rail with one via stack), power (+0.67 mW in the
clock network, less in the logic) and flat hold.

5 Not run
=========

The comparison of the top's views with flat timing (R10) was not repeated on
these layouts; the project's flat timing check passed on them (section 2).
