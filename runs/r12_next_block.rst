.. ============================================================================
.. r12_next_block.rst : next-block register, both levels laid out again
.. ============================================================================

=================================================
R12 Next-block register and the throughput goal
=================================================

1 Change
========

The slot figure read 910 on the RTL of the freeze, so about 9% of the open
read slots were lost, about 90% of them while a queue waited for the POP
answer of its next block. The fourth attempt keeps each queue's next block in
the reader (specification section 8), so that a finished block is followed in
its update cycle, and registers the POP answer. It is the one RTL change
after the freeze at df782be. The pointer-pipeline model was run first with
its three new broken variants (cases 16 to 18), and the design review's
section 5 holds the findings on the change and their tests.

The bench's ``workload`` run read the following, and every open read slot
had a read in all 192 cluster windows of seeds 1 to 12.

==================================== ============== ==============
Figure (workload)                    Before         After
==================================== ============== ==============
Slot figure, seed 1, Verilator       910            1000
Slot figure, seeds 1 to 12, both     908 to 935     1000
simulators
Cycle-based figure, seed 1           958            1095
``rr17``, ``rr32``, seed 1           968, 945       968, 945
==================================== ============== ==============

The four new assertions of the reader were each seen to fail once in a
scratch copy (bench notes, section 4). The workload's return-credit check
fails with seeds 6 and 8 in Verilator and 6 and 10 in the simulator. A
trace of seed 6 found the block's part of the loop at 13 cycles and each
backlogged bank queue read every second cycle, while the controller model
returned stretches of one bank. At the new read rate the demand stays near
one cell per cycle, so that backlog holds its credits until the controller
runs out. The specification's section 15.4 now states that limit. The check
stays as it is, and its failures are listed.

2 Partition at its frozen outline
=================================

Synthesis gave 17,803 cells (16,834 before) and 174 um2 more cell area, 268
more flops among them. The floorplan derived the die from the netlist's
area and grew it to 94.18 x 62.64 um, off the limits' area goal. The outline
frozen at RTL freeze (90.72 x 60.48 um) is now a floorplan setting, and the
first layout at it was discarded. At that outline the cells fill 61.6% of
the core, against the 58% at which it was sized. The floorplan check and the
project's utilization check keep that target and print FAIL, and the item is
a listed miss (``signoff/checks/misses``).

=================================== ============== ==============
Figure, partition                   R11            R12
=================================== ============== ==============
Cells after synthesis               16,834         17,803
Utilization at floorplan, placed,   57.8, 59.6,    61.6, 63.4,
final (%)                           62.4           67.4
Setup, sign-off (ps)                +24.6          +47.0
Hold, sign-off (ps)                 +8.2           +8.4
Hold buffers (own check)            2.65%          3.81%
core_clk skew, insertion at SS      14.2, 171      9.4, 176.5
``port_clk`` at the port registers  166.6          182.7
at SS (ps)
Router violations                   0              0
Power (mW)                          4.27           4.70
=================================== ============== ==============

The partition's sign-off run passed 27 checks and failed only on its record
of figures, which the change had moved. A run with ``--record`` then gave
SIGNOFF PASS with 27 checks passed, and its figures are in
``runs/signoff.csv``.

3 Top
=====

The later port clock at the partition's port registers moves the reference
of the top's egress input setup and output hold budgets, which count from
the partition's ``port_clk`` pin plus that insertion. The old figures (165.8
ps at SS, 123.5 at TT, 100.1 at FF) were 16 ps too kind, and the top's
constraints now hold 182.7, 136.2 and 110.5 ps. The top was laid out on the
old figures first and then on the new ones (commit d37f31d onwards).

On the new figures the sign-off command gave SIGNOFF PASS with 29 checks
passed, among them the throughput goal at 1000, and its figures are
recorded. The project's own checks passed except the top's hold buffers at
10.12% of its cell area, against 8.17% on the layout with the old figures,
which differed only in those constraints and so in synthesis and placement.
The core_clk tree read 63.9 ps of skew and 462.0 ps of insertion at SS, where
the first layout read 37.4 and 410.1. Arrivals at every core_clk flop showed
the partitions' pins 43 ps apart at the end (266.9 to 310.0 ps at SS), and 46
ps apart after the trees, so the spread came from the tree builder.

=================================== ============ ============ ============
Top layout                          Old figures  New figures  Pins delayed
=================================== ============ ============ ============
Sign-off setup (ps)                 +26.9        +19.0        -
Sign-off hold (ps)                  +6.1         +11.2        -
Hold buffers                        8.17%        10.12%       9.49%
  macro pin, scan, port             2.82, 3.19,  3.84, 3.61,  3.42, 3.57,
                                    1.98         2.44         2.31
Skew, insertion at SS (ps)          37.4, 410.1  63.9, 462.0  59.9, 463.9
Flat setup, functional (ps)         +16.9        +16.0        -12.4
Flat hold, functional (ps)          +7.3         +9.2         +9.2
=================================== ============ ============ ============

Two trials delayed the early partitions' pins after the trees. The first
brought each pin to the top registers' mean arrival less the partition's
own insertion, which the estimate at that stage read about 30 ps late, so
every partition but one took two or three buffers. The hold buffers fell
to 9.49%, but the partitions' 39,000 registers moved the mean arrival that
the descriptor inputs' budget counts from in flat timing, and flat timing
failed ``desc_in`` into the first descriptor stage by 12.4 ps at SS. The
second kept the mean and only closed the spread (four partitions with one
buffer each), and left 10.15%. A later partition clock saves hold buffers on
the paths between the partitions and the top, and a later mean costs the
top's input budgets the same, so the step was taken out and the layout on
the new figures stands. Its hold-buffer share of 10.12% is a listed miss.

4 Not run
=========

The gate-level runs, mutants, DRC and LVS of the partition ran in its full
sign-off, and those of the top in its full sign-off on the new figures. The
trials with delayed pins ran only the flow's own reports and the project's
hold-buffer and flat timing checks.
