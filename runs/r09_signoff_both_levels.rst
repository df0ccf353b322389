.. ============================================================================
.. r09_signoff_both_levels.rst : second full sign-off of both levels
.. ============================================================================

=======================================
R09 Second full sign-off of both levels
=======================================

Both levels were built by make from synthesis, partition first, on the RTL
of df782be, which is the RTL freeze, and the sign-off command was run on
each in full with ``--record``.

The partition gave SIGNOFF PASS, with these lines among others::

    PASS  slack        36 of 36 items passed    setup_slack_ns=0.024575 hold_slack_ns=0.008215
    PASS  gatesim      24 of 24 items passed
    PASS  bench, coverage, mutants, equiv, rtl, structure, crossings, clocks,
          electrical, sdc, constrained, exceptions, routing, drc, lvs, power, ir
    SIGNOFF PASS pbuf_cluster: 26 passed

The gate-level runs pass once the design's assertions and the testbench's
models wait for each reset to act, and the scan phase of the latency run
comes before the power-up reset (R08 gives the layout work).

The top's first full run on this flow read four faults that the flow's own
reports did not show, each mended before the run below:

======================================== ============================== ==========================================
Sign-off line                            Cause                          Fix
======================================== ============================== ==========================================
``port_buffers``: scan_en meets logic    inputs under case analysis     a port buffer each for scan_en and
with no buffer between                   get no port buffer             test_mode
``slew/func/SS``: 10 pins over,          an inverter on the test_mode   the repair lifts the mode inputs' case
rebuffer701/A 0.52 ns                    tree; the flow sees no slew    analysis for repair_design
                                         on a constant net
``output_setup/func/SS`` -13.2 ps on     extraction in sign-off reads   routed repair aims at 15 ps of setup
egress_data[296]                         worse than the flow's
``hold/shift/SS`` -17.2 ps on            sign-off reads input hold in   the flow holds the core-domain inputs
desc_in[66] into the first stage         shift up to 22 ps worse        25 ps longer in shift
======================================== ============================== ==========================================

The top's run on commit c77fc5f gave these lines::

    PASS  slack        42 of 42 items passed    setup_slack_ns=0.029892 hold_slack_ns=0.010381
    PASS  electrical, clocks, sdc, constrained, exceptions, crossings, equiv,
          rtl, structure, routing, lvs, macros, power, ir, bench, coverage, mutants
    FAIL  gatesim      23 of 24 items passed
          final/test=latency from seed 2: cluster_staging.sv:181 assertion at 52 ns
    OPEN  goals        bench_cells_per_kcycle 958 (at least 1000)
    SIGNOFF FAIL pbuf_top (not signed off): 27 passed

The gate-level failure was taken to come from leaving scan mode with the resets
released: unknown values in a partition's reset registers reset it while
the top's logic still ran on its shifted state. The testbench now asserts
every reset as test mode ends (36b06f0), but a gate-level rerun with it
failed the same way at 52 ns from seed 2, so the cause is not yet found and
the item stays open. The
project's own checks on the same layouts passed but for flat timing,
-11.6 ps of setup at SS on ``egress_ready`` (design review, section 4,
case 5).
