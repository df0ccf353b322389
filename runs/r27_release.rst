.. ============================================================================
.. r27_release.rst : clean-checkout sign-off of release 1.6
.. ============================================================================

=========================================
R27 Clean-checkout sign-off, release 1.6
=========================================

1 Run
=====

Commit e6e957c was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff SIGNOFF_ARGS="--release --record"``
was started. It laid out the partition and then both tops side by side in
13 min, and the sign-off command then refused the partition's run
before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

In the same checkout, with the same build, ``make signoff
SIGNOFF_ARGS=--release`` then found every layout up to date and ran the
sign-off command with its release bars on the partition and then on both
tops side by side, each with seven jobs, and then the project's own checks
of all three levels, in 90 min 18 s, and ended without error. ``make
handoff`` followed and wrote its 54 files in 4 min 15 s, after a first call
that the refused run had started was stopped part way.

The partition's and the derivative's final DEF are byte-identical to those
of run R26, and the base top's to the trial of the clock wire repeaters in
R26 section 7.

===================== ============== ============== ==============
File                  pbuf_cluster   pbuf_top       pbuf_top_2p
===================== ============== ============== ==============
``7_final.def`` md5   3e5b7a58fa55   be7ce782548f   5820e249ebfc
Equal to              R26            R26 section 7  R26
===================== ============== ============== ==============

The verdict lines, each from a run with ``--release`` (``"release": true``
in its report), were these.

::

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared each level's figures with ``runs/signoff.csv``,
which run R26 wrote, and passed; the base top's setup read +45.7 ps against
the recorded +51.1 ps. The base top's figures line:

::

    pbuf_top: bench_cells_per_kcycle=1000 synth_cells=30215 die_area_um2=1.1291e+05 core_area_um2=1.0985e+05
      cell_area_um2=7520.3 wire_length_um=9.9094e+05 power_mw=158.17 period_ns=1 setup_slack_ns=0.045742
      hold_slack_ns=0.007865 timed_endpoints=63627 exceptions=15 excepted_endpoints=362 max_delays_ns=1

The partition's and the derivative's figures lines equal those of R26.

2 Project checks
================

``make own-checks`` ended with ``own-checks: 24 result lines pass, 0 N/A, 0 fail, 0 of them listed misses``.
The partition's and the derivative's lines equal those of R26.

The base top's lines, the ones that differ from R26:

::

    PASS hold_buffers pbuf_top 7_final: 2.71 % of standard-cell area (limit 10.0 %), 2742 buffers;
             crossing 0.00, macro 1.27, scan 0.00, port 1.37, other 0.07
    PASS clock_tree pbuf_top 7_final: slow skew 73.4 insertion 447.6, fast skew 56.8 insertion 280.6
             (limits skew 100 ps, insertion 600 ps)
    PASS flat_timing pbuf_top 7_final: worst slack ps over SS, TT, FF: func setup 61.5 hold 7.9,
             shift setup 814.3 hold 7.9
    PASS slvt_share pbuf_top 7_final: 7.00 % SLVT of 46565 cells (limit 25 %)
    PASS clock_slew pbuf_top 7_final: worst clkbuf_2_0_0__13430_/A 88.8 ps against 100.0 ps (core_clk),
             slow corner, func mode; clock network pins func 15404, shift 15434, extracted parasitics

3 Against run R26
=================

On the base top the nine repeaters and the routed repair after them cost
5.4 ps of setup at SS (+51.1 to +45.7 ps) and raised the core_clk skew from
63.3 to 73.4 ps at SS, and the hold buffers from 2.68% to 2.71%; the power
fell from 158.20 to 158.17 mW. Neither the setup path nor the skew was
traced. The mutants, coverage, IR drop and gate-level results of all three
levels equal R26's.
