==============================
Sarzana-PBUF integration notes
==============================

Sarzana-PBUF is the read side of the packet buffer of one router slice. It
takes departures from the egress scheduler, fetches their cells from the
memory controller and sends them to eight MACs. These notes give what the
chip must provide and what it receives. Port and register details are in the
interface description, and the behaviour behind them in the specification.

1 Clocks
========

The block needs the following clocks. Clocks of different sources are
asynchronous to each other, and the block synchronizes every crossing.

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

The top's ``core_clk`` tree has at most 600 ps insertion delay from the top's
root and 100 ps skew across both levels. The port budgets count from the
mean clock arrival at the block's port registers.

2 Resets
========

Each reset is active low and may be asserted asynchronously in any cycle.
The block synchronizes its release. The minimum lengths are the following.

================= ======================= ======================================================
Reset             Minimum length          Shared with
================= ======================= ======================================================
``core_rst_n``    64 ``core_clk`` cycles  the scheduler and the controller's sequence numbering
``mc_rst_n``      32 ``mc_clk`` cycles    the memory controller
``port_rst_n[i]`` 32 ``port_clk`` cycles  MAC i
``presetn``       8 ``pclk`` cycles       the APB bus
================= ======================= ======================================================

The clocks of the other domains must run during a reset. Resets may overlap
in any order. A core reset advances the epoch, so the block drops late cells
of the previous core session. The epoch is 4 bits wide, so the chip must
keep the memory controller's longest drain time between any sixteen
consecutive epoch advances. Each core reset and each tag parity error
advances the epoch once.

3 Test
======

Test uses the following ports. ``test_mode`` is static and 1 for the whole
of a scan test. In that mode ``scan_clk`` drives every clock tree and every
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
``scan_clk`` with ``scan_en`` free, so both shift and capture are covered by
the shift-mode constraints. In shift the scan ports have 400 ps outside on
``scan_clk``, counted from the mean clock arrival at the registers, with a
minimum of 20 ps on inputs and 30 ps of hold on outputs. In the functional
mode they carry no data, because ``scan_en`` holds every flop on its
functional input, and the outside gets 100 ps of the chain's clock period, so
that the chains of the east partitions can reach the west edge. The netlist
hand-off includes the chain order.

In shift the top delivers ``scan_clk`` to each partition's ``port_clk`` pin
20 to 80 ps after its ``core_clk`` pin, counted from the port pin's early
edge against the core pin's late one to its late edge against the core
pin's early one, and the partition's shift constraints hold that offset as
the source latency of ``scan_port_clk``. A chip that uses the partition
elsewhere must keep that offset too.

4 Scheduler obligations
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
   scheduled, limited to 3. A smaller value is always safe and only lowers
   the fetch size.
5. Every cell counted in a ``more`` field is scheduled later. The block may
   already have fetched it as a spare, and its block is freed only when the
   cell has been read.
6. Cells of a queue are scheduled in the order of their sequence numbers,
   which restart at 0 with the core reset.

An entry that arrives at a full window is dropped and counted, and returns no
credit. Only a scheduler that breaks rule 1 can cause it.

5 Memory controller obligations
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
cycles of receiving a credit, and return a requested cell within about 220
core cycles of its request. Slower responses lower throughput but not
correctness. A cell whose tag fails parity is dropped and credited, and the
block then requests every pending cell again under a new epoch. Only a faulty
controller sends a cell that was not requested, and such a cell is dropped
and counted.

6 APB and descriptor bus
========================

The registers occupy 4 KB of the APB address space at the block's base
address. Each access completes within 16 ``pclk`` cycles while the core is
running. An access while the core is in reset ends with PSLVERR. The
descriptor bus passes from ``desc_in`` on the west to ``desc_out`` on the
east through exactly two ``core_clk`` registers, with no reset, and each side
has a 440 ps budget.

7 Hand-off views
================

The Makefile builds the following views for each level from a clean
checkout.

========== ========================================= =========================================
View       ``pbuf_cluster``                          ``pbuf_top``
========== ========================================= =========================================
GDS        partition layout                          top layout with the partitions merged
LEF        abstract, pins on M5, obstruction to M6   not made
Liberty    SS, TT and FF, functional mode            not made
Netlist    routed Verilog with scan chains           routed Verilog with scan chains
SPEF       SS, TT and FF extraction                  SS, TT and FF extraction
SDC        func and shift                            func and shift
========== ========================================= =========================================

The partition's timing views are made from its functional constraints
without the lines that name the slow library's driving cell, so that they
hold at every corner. There is no shift-mode view, so the top's shift timing
does not see ``scan_en`` and the chain heads into the partitions (8 of the 40
``scan_in`` ports). At the 10 ns scan clock no such path is near its limit,
and the project's flat timing, which reads the partitions' netlists, covers
them.
The sign-off record states for each level whether it has signed off.

8 Hold-buffer report
====================

The flow reports the area of hold buffers for each level, mode and corner,
with one line per cause, against the limits of 8% of standard-cell area in
the partition and 10% at the top. A hold buffer is given to the cause of the
path that it repairs, as follows.

============== ===========================================================
Cause          Paths
============== ===========================================================
Macro pin      the endpoint is an SRAM input pin
Domain         the launch and capture clocks differ in function mode, or
crossing       the path crosses a partition's clock boundary in shift mode
Scan           the path exists only in shift (scan inputs, chain hops and
               lockup latches)
Other          every remaining path inside one clock domain
============== ===========================================================

Figures of the macro-pin line rest on the typical-only SRAM model and are
estimates. This document gives no figures, and the report comes from the
routed database of the run that it names.
