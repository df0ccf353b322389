==============================
Sarzana-PBUF integration notes
==============================

Sarzana-PBUF is the read side of the packet buffer of one router slice. It
takes departures from the egress scheduler, fetches their cells from the
memory controller and sends them to eight MACs. These notes give what the
chip must provide and what it receives. Port and register details are in the
interface description, and the behaviour behind them in the specification.

1 Floorplan and pins
====================

The top is a 475.2 by 237.6 um block with its eight partitions (90.72 by
60.48 um each) and 27 SRAMs inside. The partitions are hardened once and
placed eight times, so a chip that uses the top needs the partition's views
only to time or check the top again. The following table gives the pin map
of the top, read from the routed layout of the release run R15. Positions
are in um along the edge, from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 8 7 14 37

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Placement
   * - ``mcr_data[511:0]``
     - north
     - M5
     - 29.9 to 353.1
     - word k above pool column k
   * - ``mc_clk``, ``mc_rst_n``, ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 191.4 to 191.7
     - side by side at the middle
   * - ``mcr_valid``, ``mcr_tag``, ``mcr_credit``
     - north
     - M5
     - 384.2 to 387.4
     - above the tag SRAM
   * - ``fetch_valid``, ``fetch_data``
     - north
     - M5
     - 405.3 to 409.9
     - above the allocator
   * - ``pclk``, ``presetn``, APB
     - west
     - M4
     - 207.4 to 215.9
     - north-west corner
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - 137.2 to 145.1
     - beside the SRAM band
   * - ``desc_in[319:0]``
     - west
     - M4
     - 94.3 to 124.9
     - beside the partitions
   * - ``desc_out[319:0]``
     - east
     - M4
     - 94.2 to 124.8
     - facing ``desc_in``
   * - ``sched_*``
     - east
     - M4
     - 137.2 to 150.9
     - cluster by cluster
   * - ``port_clk[i]``, ``port_rst_n[i]``, egress port i
     - south
     - M5
     - 52.2 to 389.0
     - below partition i, cluster 0 in the west

The partition's pins are all on M5. The pins from the top are on its north
edge, and ``port_clk``, ``port_rst_n`` and the egress port on its south edge
(35.9 to 87.9 um, run R15). The interface description gives each port's
function.

2 Clocks
========

The block needs the following clocks. Clocks of different sources are
asynchronous to each other, and the block synchronizes every crossing. Every
clock root at the top passes a test clock mux that selects ``scan_clk`` when
``test_mode`` is 1.

================= ========= ================= ===================================================
Clock             Frequency Source            Requirement
================= ========= ================= ===================================================
``core_clk``      1.0 GHz   chip PLL          shared with the scheduler and the descriptor
                                              neighbours, balanced by the chip at the ports
``port_clk[7:0]`` 850 MHz   MAC of each port  one per port, the same clock as the MAC's
                                              ``egress_*`` interface
``mc_clk``        1.0 GHz   memory controller the controller's interface clock
``pclk``          100 MHz   APB               the APB bus clock
``scan_clk``      100 MHz   tester            used only when ``test_mode`` is 1
================= ========= ================= ===================================================

Every port budget counts from the mean clock arrival at the block's own port
registers. The chip must therefore deliver each clock so that the
neighbour's registers on an interface see it at the block's mean arrival,
which is the latency that the block expects at that clock port. The
following table gives that latency from each clock port, as the sign-off
runs of R26 measured it, but for the top's ``port_clk`` row, which comes from
R15. The core_clk tree of the top has at most 600 ps of insertion from the
top's root and 100 ps of skew across both levels, and the project's own
check read 437.5 ps and 63.3 ps at SS (R26).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 10 42

   * - Level
     - Clock port
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Counted at
   * - ``pbuf_top``
     - ``core_clk``
     - 401.4
     - 299.2
     - 242.8
     - the top's core_clk registers
   * - ``pbuf_top``
     - ``mc_clk``
     - 250.1
     - 185.9
     - 150.5
     - the return FIFO's write side
   * - ``pbuf_top``
     - ``pclk``
     - 164.8
     - 122.5
     - 98.9
     - the APB slave
   * - ``pbuf_top``
     - ``scan_clk``
     - 506.6
     - 379.6
     - 308.2
     - every top register, shift mode
   * - ``pbuf_top``
     - ``port_clk[i]``
     - 228 to 241
     - 169 to 180
     - 137 to 146
     - partition i's egress registers: the top's branch to the partition pin plus the partition's own insertion
   * - ``pbuf_cluster``
     - ``core_clk``
     - 169.2
     - 123.0
     - 98.0
     - the partition's core_clk registers
   * - ``pbuf_cluster``
     - ``port_clk``
     - 180.9
     - 135.0
     - 109.5
     - the egress registers

The top's ``port_clk`` branches reach the partition pins in 40.5 to 63.5 ps
at SS, 29.8 to 47.4 ps at TT and 24.0 to 38.7 ps at FF, early to late (run
R15, resolved constraints). The figures in the table add the partition's own
port_clk insertion to the middle of each partition's range.

In shift mode the tester's ``scan_clk`` drives every tree at both levels,
through the test clock mux at each root. The chip's scan clock must reach
every neighbour's registers on an interface 506.6 ps (SS) and 308.2 ps (FF)
after the top's ``scan_clk`` port, so that the shift-mode port budgets hold
at every clock root. Inside the top, each partition's ``port_clk`` pin
receives ``scan_clk`` 20 to 80 ps after its ``core_clk`` pin, from its early
edge against the core pin's late one to its late edge against the core pin's
early one (run R15 read 48.7 to 72.4 ps at SS and 27.8 to 41.8 ps at FF). A
chip that uses the partition elsewhere must keep that offset, which the
partition's shift constraints hold as the source latency of
``scan_port_clk``. The partition's shift-mode latencies are those of its
functional clocks, with 50 ps of that offset on ``port_clk`` (230.9 ps at SS,
run R26).

3 Resets
========

Each reset is active low and may be asserted asynchronously in any cycle.
The block releases it through a two-stage synchronizer in its own domain. The
following table gives each reset's minimum length and what it clears. The
specification (section 10) gives the derivation.

================= ======================= ===========================================================
Reset             Minimum length          Clears
================= ======================= ===========================================================
``core_rst_n``    64 ``core_clk`` cycles  every core flop: windows, counters, pool, free lists,
                                          pointers, pending bits and registers; both two-clock
                                          FIFOs as a whole; advances the epoch
``mc_rst_n``      32 ``mc_clk`` cycles    the return FIFO and the credit count; advances the epoch
                                          when it ends
``port_rst_n[i]`` 32 ``port_clk`` cycles  the egress FIFO and staging buffer of cluster i
``presetn``       8 ``pclk`` cycles       the APB slave and its crossing, not the registers
================= ======================= ===========================================================

The clocks of the other domains must run during a reset. Resets may overlap
in any order and end in the state of the later one alone, so the chip needs
no release order. The core domain leaves reset at the fourth or fifth
``core_clk`` edge after ``core_rst_n`` rises, and the other domains at the
second or third edge of their clock. The scheduler and the memory controller
share ``core_rst_n`` and ``mc_rst_n`` as the obligations below state. The
epoch is 4 bits wide, so the chip must keep the memory controller's longest
drain time between any sixteen consecutive epoch advances (core resets,
``mc_clk`` resets and tag errors). The reset ports carry no delay budget.
Their wire to the synchronizer is bounded by one period of the fastest
clock.

4 Port budgets
==============

The following table gives the external delays that the block's constraints
allow, counted from the mean clock arrival of section 2. Every input has a
minimum delay of 20 ps, and every output holds 30 ps for the neighbour
(a minimum output delay of -30 ps), so the neighbour's registers must not
take a hold requirement beyond 30 ps past the clock at the block's mean
arrival, and must launch no input change sooner than 20 ps after it. An
input delay is the latest arrival that the neighbour may give, and an output
delay is the setup time that the neighbour's capture may take.

At the top the egress port registers sit inside the partitions, so the mean
arrival of ``port_clk[i]`` at them is the arrival at the partition's
``port_clk`` pin plus the partition's own insertion (182.7 ps at SS, 136.2 ps
at TT and 110.5 ps at FF). The top's constraints count the egress input
setup and output hold budgets from that point. They count the egress input
hold and output setup budgets from the clock at the top's port, which is
stricter, because the sign-off command judges budgets from the level's own
registers.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 20 20

   * - Interface
     - Side
     - Clock
     - Input delay
     - Output delay
   * - Egress
     - south
     - ``port_clk[i]``
     - 470 ps
     - 550 ps
   * - Memory return
     - north
     - ``mc_clk``
     - 500 ps
     - 500 ps
   * - Fetch
     - north
     - ``core_clk``
     - 
     - 450 ps
   * - Schedule
     - east
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - Descriptor
     - in west, out east
     - ``core_clk``
     - 440 ps
     - 440 ps
   * - APB
     - north-west corner
     - ``pclk``
     - 5 ns
     - 5 ns
   * - Test (shift mode)
     - west
     - ``scan_clk``
     - 400 ps
     - 400 ps

In shift mode every functional interface keeps its budget on ``scan_clk``.
In the functional mode the scan ports carry no data and get 100 ps of their
chain's clock period. The partition's own budgets are 400 ps for its
``core_clk`` inputs and outputs, 600 ps for the pointer operations
(``next_*``), 570 ps for ``egress_ready`` and 650 ps for its egress outputs,
with the same 20 ps and -30 ps minimums.

5 Descriptor bus
================

The descriptor bus passes from ``desc_in`` on the west edge to ``desc_out``
on the east edge through exactly two registers of 320 bits on ``core_clk``
(``u_desc_pipe``, stages 1 and 2), with no reset and no enable. A word that
enters on one edge leaves after the second edge. Each side has 440 ps of the
period outside the block, in both modes. The first stage stands in the
channel east of the first partition column and the second east of the last,
bits 0 to 159 in the lower half of the north partitions' height and bits 160
to 319 in the upper half, so that the wires between the stages share the
channel between the partition rows and the band above them. Its first stage
lies near the end
of the top's core_clk tree: it held the top's latest core_clk pin in run R13
(462.0 ps at SS), and in run R15 an allocator register behind a clock gate was
the latest (480.7 ps at SS).

6 Power and layers
==================

The block has one supply, VDD at 0.63 V (SS) with VSS. The top's supply pins
are its M7 straps, 0.544 um wide, one of each supply every 5.4 um over the
whole core, and the chip's grid lands on them from M8. The grid below them
has straps on M5 and M6 at 5.4 um and the cell rails on M1 and M2. The
partition's supply pins are its M6 straps (0.288 um at 10.8 um), which the
top's M7 straps join. The static IR-drop limit of 3% per rail is shared
between the levels because their drops add. The following table gives each
level's share and the worst drop of either rail that sign-off read in run
R26.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Level
     - Share
     - Drop
     - Supply pins
   * - ``pbuf_cluster``
     - 0.5%
     - 0.31% (2.18 mV)
     - M6 straps
   * - ``pbuf_top``
     - 2.5%
     - 2.12% (14.8 mV)
     - M7 straps
   * - ``pbuf_top_2p``
     - 2.5%
     - 0.80% (5.6 mV)
     - M7 straps

The two shares take the whole 3%, so any drop in the chip's grid above the
top's M7 straps comes out of the margin that the measured drops leave (0.57%
of the 3% with the base top). The top's drop was read with the supply
applied over the whole length of every M7 strap. The chip's grid must join
every strap at least every 10.8 um along its length. On a trial layout of
the base top (run R26 section 4), supply applied only at such points raised
the drop from 1.64% to 1.78% on VDD and from 1.45% to 1.50% on VSS. The
top's power (158.2 mW at the workload in run R26) rests on the SRAM powers
that the specification gives.

The partition's abstract obstructs M1 to M6 over its whole outline, and the
top routes over it on M7 only. The top's abstract obstructs M1 to M7 over
its whole outline, so the chip may place no cell and route nothing below M8
over the top. M8 and the layers above it are the chip's. The top's SRAMs
keep a halo of 1.08 um at their sides and 0.54 um at their ends inside the
top.

7 Test
======

Test uses the following ports. ``test_mode`` is static for the whole of a
scan test, and in that mode ``scan_clk`` drives every clock tree and every
synchronized reset is held inactive.

================== ===== ===========================================================
Port               Width Use
================== ===== ===========================================================
``test_mode``      1     selects ``scan_clk`` at every clock root
``scan_en``        1     1 shifts and 0 captures, also the clock gates' test enable
``scan_clk``       1     100 MHz
``scan_in[39:0]``  40    chains 0-5 top ``core_clk``, 6 ``mc_clk``, 7 ``pclk``,
                         8+4c+k chain k of cluster c (chain 3 on ``port_clk``)
``scan_out[39:0]`` 40    chain outputs
================== ===== ===========================================================

Each chain stays inside one clock domain of one level. Capture is timed on
``scan_clk`` with ``scan_en`` free, so shift and capture are both covered by
the shift-mode constraints. The netlist hand-off includes the chain order.

The clock mux at each root is a plain NAND select that expects a static
``test_mode``. To enter test mode, the chip stops every functional clock and
``scan_clk`` low, sets ``test_mode`` to 1, and then starts ``scan_clk`` with
``scan_en`` at 1 for shift. From then on every synchronized reset is held
inactive, so the chains are not reset while they shift.

Test mode is left only through the power-up reset (specification, section
13.1). The chip stops ``scan_clk`` low with ``scan_en`` at 0, asserts every
reset pin, stops every functional clock low, sets ``test_mode`` to 0, and
then starts the functional clocks again, holding each reset for its minimum
length from the first edge of its clock. Shifting leaves every flop in any
state, the reset register stages included, so the block's outputs are
undefined until the reset has reached every flop: the third ``core_clk``
edge after ``test_mode`` falls in the core domain, and the first edge of its
own clock in every other domain. The chip must not judge or use any output
of the block in that time.

8 Scheduler obligations
=======================

The egress scheduler must keep the following rules for each cluster c.

1. It holds 32 credits, spends one per entry on ``sched_valid[c]`` and
   regains one per ``sched_credit[c]`` pulse. It restores 32 when
   ``core_rst_n`` is released.
2. It sends no entry in the first 8 ``core_clk`` cycles after
   ``core_rst_n`` is released.
3. The queue field is below ``QUEUES``, and the reserved bit is 0.
4. The ``more`` field never overstates. It is at most the number of cells
   of the queue held in external memory beyond this cell and not yet
   scheduled, limited to 3. A smaller value is always safe. It lowers the
   fetch size, and while other clusters hold listed blocks a queue that
   holds two blocks then waits for more of its entries before its next block
   is requested, which shortens the controller latency that the window hides
   (section 9).
5. Every cell counted in a ``more`` field is scheduled later. The block may
   already have fetched it as a spare, and its block is freed only when the
   cell has been read.
6. Cells of a queue are scheduled in the order of their sequence numbers,
   which restart at 0 with the core reset.

An entry that arrives at a full window is dropped and counted, and returns no
credit. Only a scheduler that breaks rule 1 can cause it.

9 Memory controller obligations
===============================

The memory controller must keep the following rules.

1. It accepts a fetch request in any cycle, with no back-pressure, at up to
   one per cycle.
2. For a request of count n, queue q, sequence number s, cell address a and
   epoch e, it returns exactly n cells, the cells s to s + n - 1 of queue q,
   with tags holding cell address a + i, queue q and epoch e. The cells may
   return in any order and interleaved with other requests.
3. Reads are addressed by queue and sequence number and are idempotent. A
   reissue with the same queue and sequence number returns the same data,
   so a cell stays readable until its departure's ``sched_credit`` has
   returned.
4. It sets tag bit 31 to the XOR of bits 30 to 0 and the reserved bits to 0.
5. It starts with 32 credits, sends one cell per credit and regains one per
   ``mcr_credit`` pulse.
6. ``mc_rst_n`` resets the controller too. It discards its outstanding
   requests and restarts with 32 credits. It sends no cell in the first 4
   ``mc_clk`` cycles after the release.
7. Its sequence numbering restarts at 0 with ``core_rst_n``.

For full throughput the controller should present the next cell within 19
cycles of receiving a credit. A requested cell should return within 90 core
cycles of its request when each cluster's departures come from one to four
queues in turn or from ten or more, and within 60 cycles with five to nine
queues in turn (specification section 15.5). With one busy queue per cluster
the window hides about 190 cycles, and with two or three queues in turn 130
to 150.
Slower responses lower throughput but not correctness. A cell whose tag fails parity is dropped and credited, and the
block then requests every pending cell again under a new epoch. Only a faulty
controller sends a cell that was not requested, and such a cell is dropped
and counted.

10 APB
======

The registers occupy 4 KB of the APB address space at the block's base
address. Each access completes within 16 ``pclk`` cycles while the core is
running. An access while the core is in reset ends with PSLVERR.

11 Hand-off views
=================

``make handoff`` builds the following files for each level in
``build/handoff/LEVEL/`` after ``make all``, and fails if any of them is
missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Purpose
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions merged, with the SRAMs as the kit's empty abstracts
   * - ``LEVEL.lef``
     - abstract: the partition's pins on M5, supply pins on M6 and obstruction to M6, the top's pins on M4 and M5, supply pins on M7 and obstruction to M7
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing view at SS, TT and FF, functional mode, one corner a session; the top's reads the partitions' own views
   * - ``LEVEL.v``
     - routed netlist with scan chains
   * - ``LEVEL_CORNER.spef``
     - parasitics of the routed layout, one file a corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the project's constraints as sign-off reads them; they need the sign-off command's SDC procedures to find their reference arrivals
   * - ``LEVEL.MODE.CORNER.sdc``
     - the same constraints for any timer, flat, with each port delay as a number against the clock at the port for that corner
   * - ``LEVEL.hold_buffers.rpt``
     - hold-buffer area by cause against the budget, with the check's result line

The resolved constraints are written by
``flow/scripts/resolve_constraints.tcl`` from the routed layout at each
corner. Each port delay holds the clock arrival at the register that sign-off
counts from, and also the clock reconvergence credit of the port's worst
path, so the copy gives the source's slack at every port. The build checks
that to 0.5 ps, and run R15 read 0.00 ps at both levels, in both modes and at
every corner. A copy serves only the layout that it was written from, and its
clocks must be propagated.

The timing views hold the block's own 5% on-chip variation in their setup and
hold checks, and none in their clock-to-output arcs. The parent must
therefore derate the clock-to-output arcs as it derates any cell, and must
not derate the checks again. Both findings were first made in run R10, on
the layouts of R09, and the comparison with flat timing was repeated on the
release layouts of R15 at the egress, fetch, memory-return and schedule pins.
There the clock-to-output arcs of the top's views were within 1.6 ps of flat
timing without derate at SS and 1.0 ps at FF, and their setup and hold checks
within 0.1 ps of flat timing with the 5% derate. There is no shift-mode view,
so the top's shift timing does not see ``scan_en`` and the chain heads into
the partitions (8 of the 40 ``scan_in`` ports). The project's flat timing,
which reads the partitions' netlists, covers them. The sign-off record states
for each level whether it has signed off.

12 Hold buffers
===============

The project's own check reports the area of hold buffers in each level
against the limits of 8% of standard-cell area in the partition and 10% at
the top. Each chain of hold buffers is given to one cause, from the worst
hold path through its first buffer over both modes and the slow and fast
corners, in the order of the following table.

========================= ===========================================================
Cause                     Paths
========================= ===========================================================
Scan                      ends at a scan input or scan output, or starts at a scan
                          input port
Macro pin                 starts or ends at an SRAM pin
Level or partition port   starts at an input port, ends at an output port, or meets
                          a partition pin at the top
Domain crossing           launch and capture on the trees of different functional
                          clock ports
Other                     every remaining path
========================= ===========================================================

The following table gives the shares of standard-cell area on the layouts of
run R26, with the number of buffers in the totals.

========================= ================ ================
Cause                     ``pbuf_cluster`` ``pbuf_top``
========================= ================ ================
Domain crossing           0.08%            0.00%
Macro pin                 0.00%            1.26%
Scan                      2.21%            0.00%
Level or partition port   0.28%            1.34%
Other                     0.59%            0.07%
Total                     3.16% (1,370)    2.68% (2,709)
Limit                     8%               10%
========================= ================ ================

Both levels are within their limits, so both checks pass.

13 Estimates
============

The kit's SRAMs have a typical-only timing model, which the constraints
derate by 10% at every corner, and their power comes from the specification's
figures. The following figures rest on that model and are estimates: the
top's setup and hold slack on SRAM paths, its macro-pin hold buffers (1.26%),
the early clocks of its SRAMs, its power and its IR drop. The partition holds
no SRAM, so its figures are not affected.

14 Two-port pool derivative
===========================

The derivative ``pbuf_top_2p`` (specification, section 17) is integrated as
the base top is. Its module is ``pbuf_top``, with the same ports, pins,
outline, clocks, resets, budgets and power pins, and its hand-off views are
named ``pbuf_top_2p.*`` in ``build/handoff/pbuf_top_2p`` so that they are
never taken for the base's. Only one of the two tops goes into a chip. Its
partitions are the released ``pbuf_cluster`` views. The pool's 64 register
file clock pins are gated inside the level (specification, section 17.12),
so nothing at its pins changes for them. The following table gives its hold
buffers by cause on the layout of run R26.

========================= ==================
Cause                     ``pbuf_top_2p``
========================= ==================
Domain crossing           0.00%
Macro pin                 0.24%
Scan                      0.01%
Level or partition port   1.98%
Other                     0.04%
Total                     2.26% (2,437)
Limit                     10%
========================= ==================

Its 43 macros are typical-only too. Its power at the workload, 225.1 mW
(373.4 mW in release 1.4), takes the register files' typical view, in which
a pool file now draws 0.87 to 0.93 mW because its clocks run only when it
reads or writes. Its IR drop, 0.80% on the M7 grid of section 6, adds the
specification's 2.5 mW to each pool file. Both are estimates.
