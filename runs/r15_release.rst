.. ============================================================================
.. r15_release.rst : clean-checkout sign-off and hand-off of release 1.1
.. ============================================================================

=========================================
R15 Clean-checkout sign-off, release 1.1
=========================================

1 Run
=====

Commit 973f802 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and ``make signoff`` was run once. It built both
levels from synthesis, ran the sign-off command on the partition and then
on the top, each with eight jobs, and then the project's own checks. It
took 71 min 38 s and ended without error. ``make handoff`` followed in the
same checkout (3 min 23 s, 36 files), and then ``signoff run --release`` on
each level into its own output folder. The partition's layout and views came
out byte-identical to those of R13, and the top's layout to that of R14.

The sign-off command's verdict lines were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared their figures with ``runs/signoff.csv`` and
passed. The figures line of each level:

::

    pbuf_cluster: bench_cells_per_kcycle=1000 synth_cells=17803 die_area_um2=5486.7 core_area_um2=5164.8
      cell_area_um2=3478.9 wire_length_um=91587 power_mw=4.704 period_ns=1 setup_slack_ns=0.046975
      hold_slack_ns=0.008422 timed_endpoints=25422 exceptions=11 excepted_endpoints=166 max_delays_ns=2.176
    pbuf_top: bench_cells_per_kcycle=1000 synth_cells=30253 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=7743.2 wire_length_um=9.3998e+05 power_mw=164.1 period_ns=1 setup_slack_ns=0.051429
      hold_slack_ns=0.008041 timed_endpoints=63593 exceptions=15 excepted_endpoints=360 max_delays_ns=1

2 Project checks
================

``make own-checks`` ended with ``own-checks: 13 result lines pass, 1 fail,
1 of them listed misses``. The listed miss is the partition's utilization.

::

    PASS hold_buffers pbuf_cluster 7_final: 3.81 % of standard-cell area (limit 8.0 %), 1744 buffers
    PASS clock_tree pbuf_cluster 7_final: slow skew 9.4 insertion 176.5, fast skew 10.4 insertion 102.7
    PASS flat_timing pbuf_cluster 7_final: func setup 39.7 hold 9.2, shift setup 1172.8 hold 9.2
    PASS slvt_share pbuf_cluster 7_final: 0.30 % SLVT of 20820 cells (limit 25 %)
    FAIL utilization pbuf_cluster 7_final: utilization 61.6 % at floorplan (target 58.0 +- 1.0)
    MISS utilization: every FAIL line is listed in signoff/checks/misses
    PASS scan_shift pbuf_cluster: 4 chains of 91 to 1629 stages flush 96 bits each
    PASS hold_buffers pbuf_top 7_final: 5.69 % of standard-cell area (limit 10.0 %), 5371 buffers;
         crossing 0.00, macro 3.27, scan 0.02, port 2.19, other 0.21
    PASS clock_tree pbuf_top 7_final: slow skew 84.1 insertion 480.7, fast skew 69.8 insertion 307.9
    PASS flat_timing pbuf_top 7_final: func setup 27.6 hold 9.2, shift setup 817.6 hold 9.2
    PASS slvt_share pbuf_top 7_final: 6.99 % SLVT of 48387 cells (limit 25 %)
    PASS utilization pbuf_top 7_final: outline 475.20 x 237.60 um, ratio 2.0000
    PASS scan_shift pbuf_top: 40 chains of 63 to 1699 stages flush 96 bits each
    PASS reset_xsim pbuf_top: 0 of 42575 control output samples unknown
    N/A clock_slew: none of 4 constraint files sets set_max_transition -clock_path

3 Release bars
==============

``signoff run --release`` ran on each level in the same checkout, after
``make handoff``, into ``build/signoff-release/``. Both reports mark the run
as a release run, and both passed with nothing open or left out.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Top views against flat timing
===============================

The comparison of R10 was repeated on these layouts, with
``flow/scripts/view_arcs.tcl`` in three sessions at each of SS and FF: the
flat netlist without derate, the flat netlist with the constraints' 5%
derate, and the top's view of the hand-off in a shell. The worst bit of each
group, in ps:

========= ========================== ====== ====== ====== ========== ======
Interface Arc                        View   Flat   Diff.  Flat OCV   Diff.
========= ========================== ====== ====== ====== ========== ======
Egress    clock to output, latest    535.2  534.6  +1.6   561.3      -26.5
Egress    clock to output, earliest  454.1  454.5  +0.8   431.8      +25.9
Egress    setup (egress_ready)       384.9  347.4  +37.5  385.0      -0.1
Egress    hold (egress_ready)        -69.2  -96.4  +29.5  -69.4      +0.1
Fetch     clock to output, latest    773.8  772.9  +1.0   811.5      -37.7
Fetch     clock to output, earliest  621.8  622.2  -0.6   591.1      +35.9
Return    setup                      188.7  163.5  +25.2  188.7      0.0
Return    hold                       172.3  160.3  +18.0  172.3      0.0
Return    clock to output, latest    601.9  601.2  +0.7   631.3      -29.4
Return    clock to output, earliest  553.8  553.8  -0.0   526.1      +27.7
Schedule  setup                      -34.6  -69.6  +35.2  -34.6      -0.0
Schedule  hold                       309.4  279.8  +35.7  309.4      -0.0
Schedule  clock to output, latest    794.8  793.9  +0.9   833.6      -38.8
Schedule  clock to output, earliest  632.2  632.2  -0.6   600.6      +37.5
========= ========================== ====== ====== ====== ========== ======

The differences are the largest of any bit of the group, so a difference may
come from another bit than the worst one. At FF the pattern is the same:
clock-to-output arcs within 1.0 ps of plain flat timing, and setup and hold
checks within 0.1 ps of flat timing with the derate. So the finding of R10
holds on the release layouts: the view's checks carry the derate already,
and its clock-to-output arcs need the parent's own derate.

5 Not run
=========

The workload's return-credit check was run with seed 1 only, as the
sign-off's bench runs it, so its known failures with seeds 6, 8 and 10 do
not show here.
