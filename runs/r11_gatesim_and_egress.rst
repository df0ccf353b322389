.. ============================================================================
.. r11_gatesim_and_egress.rst : test-mode exit, egress budgets, slot figure
.. ============================================================================

======================================================
R11 Test-mode exit, egress budgets and the slot figure
======================================================

1 Gate-level failure after test mode
====================================

The top's gate-level run ``latency`` from random start 2 on the final
netlist failed the partition check at ``cluster_staging.sv:181`` at 51.5 ns
(printed as 52 ns). The run was repeated from its command file with a
waveform dump of the first 100 ns, and the check's inputs were traced back
edge by edge.

============ ========================================================================
Time (ns)    What the dump shows
============ ========================================================================
10, 20, 30   Three shifts. Chain data in the top's ``cluster_reset_q[5]`` holds the
             partition's reset input low on each ``scan_clk`` edge, so the partition's
             checks count three reset edges and its staging buffer clears.
30           ``u_rotator.rotated_valid_q[5]`` (the partition's ``rdata_valid``) loads
             1 from the chain.
50.0         The bench asserted every reset and dropped ``test_mode`` in one instant,
             with ``mc_clk``, ``pclk`` and four port clocks high.
50.5         First functional edge. The checks arm. The core reset has not yet passed
             the top's and the partition's register stages.
51.5         The check sees ``rdata_valid`` 1 with no staging slot busy and fails.
52.5         The reset reaches the flops and clears both.
============ ========================================================================

The four suspected causes were read from the dump. Clock-mux edges at the
mode change were present on the ``mc_clk``, ``pclk`` and port roots, but not
on the core root, and a rerun with every clock stopped low still failed at
the second core edge (55.5 ns). No reset is held off by ``test_mode``: the
synchronizer's output falls with it and the reset reaches every stage. The
rotator register that drives the partition's input is cleared by the same
reset edge as the staging buffer. The cause is the fourth: the check was
judged before its domain's reset had acted, because an exit from test mode
was not defined and chain data in a reset register stage looked like reset
edges. In the RTL and the synthesized netlist that register is no scan flop,
so those runs never armed the check there.

The specification now defines entry to and exit from test mode (section
13.1): ``test_mode`` changes only with every clock stopped low, the exit
asserts every reset first, and the state is undefined, with nothing judged,
until the reset has reached every flop. The bench follows that order and
lets the design's checks rest from the first shift until the third
``core_clk`` edge and one ``pclk`` edge after the exit, before the power-up
reset of full length. No property changed.

2 Egress budgets counted from the partitions' port registers
============================================================

Flat timing read -11.6 ps of setup at SS on ``egress_ready`` into the egress
registers of ``u_cluster5``. The top counted its egress budgets from the port
clock at its own port, about 225 ps ahead of the port registers inside the
partitions, so its flow read that path's setup about 225 ps too kindly, and
a buffer of 68 ps that its hold repair placed there used up the setup that
the flat design has. The top's input
setup and output hold budgets on ``egress_*`` now count from each partition's
``port_clk`` pin plus the partition's insertion to its port registers, as the
partition's own run measured it (165.8 ps at SS, 123.5 at TT, 100.1 at FF).
The input hold and output setup budgets stay counted from the port clock,
which is stricter than the requirement, because the sign-off command judges
port budgets from the mean arrival at the level's own registers: a first
version that counted all four from the partitions' pins failed its ``sdc``
check (``[0.1858, 0.6358] ns against the mean clock arrival at SS``).

The top was laid out again on the new constraints (commit 2a4ee41, the same
partition) and the project's flat timing read:

=================================== ============== ==============
Figure                              Before (R09)   After
=================================== ============== ==============
Flat setup, functional, worst       -11.6 ps       +22.6 ps
Flat hold, functional, worst        +9.2 ps        +9.2 ps
Flat setup on ``egress_ready``      -11.6 ps       +22.6 to +47.0 ps
core_clk skew across levels, SS     50.4 ps        45.9 ps
core_clk insertion, SS              395.6 ps       409.5 ps
=================================== ============== ==============

The other interfaces that cross a partition edge were read in the same
report, the two worst paths of each clock group. The ``core_clk`` group's
worst paths are inside the partitions' ranking (+27.3 ps), the memory-return
inputs keep +77.5 ps, and no egress output and no partition ``core_clk`` port
is among the worst paths. The top's ``core_clk`` budgets count from the mean
arrival at its own registers, which the tree balances with the partitions'
registers within the 45.9 ps of skew above, so they need no correction.

3 Throughput figure per read slot
=================================

The bench's figure counted credits per cycle with fewer than three cells
outstanding, which is not normalized: a read path that loses no slot would
print about 1,095, so the figure did not show the lost read slots. It now
counts reads per unblocked read slot, with a slot blocked when the words of
the cells credited eight or more cycles before exceed the nine words of the
egress FIFO and its output register by what the port has taken (testbench
notes, section on the figure). A read path that reads at every unblocked
slot prints exactly 1,000. On the present RTL the slot figure is 910, so
about 9% of the unblocked slots are lost, and the sign-off runs below read
that figure.

4 Sign-off
==========

Both levels were signed off on these layouts with ``--record``, the
partition on its unchanged layout (the flow rebuilt it byte for byte) and the
top on the layout of commit 2a4ee41, with the bench of commit 57f33ee. The
partition's run gave::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pbuf_cluster: 27 passed

The top's run gave::

    PASS  slack        42 of 42 items passed    setup_slack_ns=0.041352 hold_slack_ns=0.011677
    PASS  electrical   13 of 13 items passed
    FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row pbuf_top:gatesim: remove the row
    PASS  drc, lvs, sdc, clocks, levels, mutants, coverage, bench, ir, power, routing
    OPEN  goals        2 of 3 items passed
          fail bench_cells_per_kcycle: 910 (at least 1000)
    SIGNOFF FAIL pbuf_top (not signed off): 27 passed; failed: gatesim; open: goals

Every gate-level run of the top passed, and the one failure is the pending
row for the earlier miss, which this run showed to be cured. The row was
removed after the run (commit ffc316b), so the top now stands at SIGNOFF
OPEN with the throughput goal as its only open item; that verdict was not
read from a full run in this record.

=================================== ============== ==============
Top sign-off figure                 R09            R11
=================================== ============== ==============
Setup slack, worst mode and corner  +29.9 ps       +41.4 ps
Hold slack, worst mode and corner   +10.4 ps       +11.7 ps
Standard-cell area                  8,070 um2      8,068 um2
Gate-level runs                     23 of 24       24 of 24
Throughput figure                   958 (cycles)   910 (slots)
=================================== ============== ==============

5 Not run
=========

The gate-level runs of the other tests were run by the sign-off command
only at their usual seeds. No clean-checkout ``make signoff`` was run in this
record.
