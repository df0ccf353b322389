=======================
Sarzana-PBUF interface
=======================

This document gives what is seen at the ports and registers of
``pbuf_top`` and ``pbuf_cluster``. The behaviour behind them is in the
specification. Section 8 gives the derivative top ``pbuf_top_2p``.

1 Top ports
===========

1.1 External delays
-------------------

Every interface is on-die and its clock is balanced by the chip, so each
budget counts from the mean clock arrival at the port registers. The minimum
input delay is 20 ps, and outputs hold 30 ps for the neighbours (a minimum
output delay of -30 ps). The following table gives the maximum delays.

============= ================== ================ ============ ============
Interface     Side               Clock            Input delay  Output delay
============= ================== ================ ============ ============
Egress        south              ``port_clk[i]``  470 ps       550 ps
Memory return north              ``mc_clk``       500 ps       500 ps
Fetch         north              ``core_clk``                  450 ps
APB           north-west corner  ``pclk``         5 ns         5 ns
Schedule      east               ``core_clk``     400 ps       400 ps
Descriptor    in west, out east  ``core_clk``     440 ps       440 ps
Test          west               ``scan_clk``     5 ns         5 ns
============= ================== ================ ============ ============

The resets are asynchronous inputs into their synchronizers and carry no
delay budget.

1.2 Clocks, resets and test
---------------------------

The clock, reset and test ports are the following.

=================== === ===== ============ ==========================================
Port                Dir Width Clock        Meaning
=================== === ===== ============ ==========================================
``core_clk``        in  1                  core clock, 1.0 GHz, north edge
``core_rst_n``      in  1     async        core reset, active low, north edge
``mc_clk``          in  1                  memory controller clock, 1.0 GHz, north
``mc_rst_n``        in  1     async        memory controller side reset, north
``pclk``            in  1                  APB clock, 100 MHz, north-west corner
``presetn``         in  1     async        APB reset, north-west corner
``port_clk[7:0]``   in  8                  MAC clocks, 850 MHz, south
``port_rst_n[7:0]`` in  8     async        MAC side resets, south
``scan_clk``        in  1                  scan clock, 100 MHz, west
``test_mode``       in  1     static       1 selects ``scan_clk`` at every root
``scan_en``         in  1     ``scan_clk`` 1 shifts, 0 captures
``scan_in[39:0]``   in  40    ``scan_clk`` chain inputs (section 1.8)
``scan_out[39:0]``  out 40    ``scan_clk`` chain outputs
=================== === ===== ============ ==========================================

1.3 Schedule (east)
-------------------

The egress scheduler sends one schedule entry per cluster and cycle at most.
Entry c occupies ``sched_entry[16c+15:16c]`` (section 2.1).

====================== === ===== ============ =============================================
Port                   Dir Width Clock        Meaning
====================== === ===== ============ =============================================
``sched_valid[7:0]``   in  8     ``core_clk`` entry c is valid this cycle
``sched_entry[127:0]`` in  128   ``core_clk`` eight 16-bit entries
``sched_credit[7:0]``  out 8     ``core_clk`` one-cycle pulse, one credit for cluster c
====================== === ===== ============ =============================================

1.4 Fetch (north)
-----------------

The fetch port has no back-pressure and carries at most one request per
cycle (section 2.2).

================== === ===== ============ =============================
Port               Dir Width Clock        Meaning
================== === ===== ============ =============================
``fetch_valid``    out 1     ``core_clk`` request valid, one-cycle pulse
``fetch_data``     out 48    ``core_clk`` request
================== === ===== ============ =============================

1.5 Memory return (north)
-------------------------

The memory controller returns one cell per credit (sections 2.3 and 3.2).
Word k of the cell is ``mcr_data[64k+63:64k]``.

================== === ===== ========== ===================================
Port               Dir Width Clock      Meaning
================== === ===== ========== ===================================
``mcr_valid``      in  1     ``mc_clk`` cell and tag valid this cycle
``mcr_data``       in  512   ``mc_clk`` cell, eight 64-bit words
``mcr_tag``        in  32    ``mc_clk`` tag
``mcr_credit``     out 1     ``mc_clk`` one-cycle pulse, one credit returned
================== === ===== ========== ===================================

1.6 Egress (south)
------------------

Each port i uses ``egress_data[64i+63:64i]`` and ``egress_empty[3i+2:3i]``
and is clocked by ``port_clk[i]``.

====================== === ===== ================ ============================================
Port                   Dir Width Clock            Meaning
====================== === ===== ================ ============================================
``egress_valid[7:0]``  out 8     ``port_clk[i]``  word valid
``egress_data[511:0]`` out 512   ``port_clk[i]``  64-bit word per port
``egress_sop[7:0]``    out 8     ``port_clk[i]``  first word of a packet
``egress_eop[7:0]``    out 8     ``port_clk[i]``  last word of a packet
``egress_empty[23:0]`` out 24    ``port_clk[i]``  empty bytes in the eop word, 0 otherwise
``egress_ready[7:0]``  in  8     ``port_clk[i]``  MAC takes the word when valid and ready
====================== === ===== ================ ============================================

A word moves when ``egress_valid`` and ``egress_ready`` are both high. Once
``egress_valid`` is high, the word and its framing hold until the word moves,
except that a port or core reset drops it. Cells leave each port in the order
of their schedule entries. A cell without eop sends 8 words, and a cell with
eop sends words 0 to ``last``.

1.7 APB (north-west corner) and descriptor
------------------------------------------

The APB4 slave has the following ports. PPROT is accepted and ignored.

================== === ===== ============ ==========================================
Port               Dir Width Clock        Meaning
================== === ===== ============ ==========================================
``apb_addr``       in  12    ``pclk``     byte address, bits [1:0] ignored
``apb_sel``        in  1     ``pclk``     PSEL
``apb_enable``     in  1     ``pclk``     PENABLE
``apb_write``      in  1     ``pclk``     PWRITE
``apb_wdata``      in  32    ``pclk``     PWDATA
``apb_strb``       in  4     ``pclk``     PSTRB, byte lanes of a write
``apb_prot``       in  3     ``pclk``     PPROT, ignored
``apb_rdata``      out 32    ``pclk``     PRDATA, 0 on error and on writes
``apb_ready``      out 1     ``pclk``     PREADY
``apb_slverr``     out 1     ``pclk``     PSLVERR, valid with PREADY
``desc_in``        in  320   ``core_clk`` descriptor bus from the west
``desc_out``       out 320   ``core_clk`` ``desc_in`` two cycles later, no reset
================== === ===== ============ ==========================================

1.8 Scan chains
---------------

Scan chains are numbered as follows. Chains without a reset synchronizer are
wires in the RTL, and the flow stitches the flops into them.

============ ============================ ===============================
Ports        Chain                        Holds first
============ ============================ ===============================
0            top ``core_clk`` chain 0     core reset synchronizer
1 to 5       top ``core_clk`` chains 1-5
6            top ``mc_clk`` chain         ``mc_clk`` reset synchronizer,
                                          then the core reset's
                                          synchronizer in ``mc_clk``
7            top ``pclk`` chain           ``pclk`` reset synchronizer
8+4c+k       ``u_cluster<c>`` chain k     k = 0 to 2 ``core_clk``
11+4c        ``u_cluster<c>`` chain 3     ``port_clk`` reset synchronizer
============ ============================ ===============================

2 Formats
=========

2.1 Schedule entry
------------------

Each schedule entry is 16 bits with the following fields.

===== ========= ==============================================================
Bits  Field     Meaning
===== ========= ==============================================================
4:0   queue     local queue of the departing cell, below ``QUEUES``
5     sop       the cell is the first of its packet
6     eop       the cell is the last of its packet
9:7   last      index of the last valid word of the cell (7 unless eop)
12:10 empty     empty bytes in the last word (with eop, else 0)
14:13 more      min(3, cells of this queue in external memory beyond this cell
                and not yet scheduled)
15    reserved  0, ignored
===== ========= ==============================================================

2.2 Fetch request
-----------------

``fetch_data`` has the following fields.

===== ========= ==============================================================
Bits  Field     Meaning
===== ========= ==============================================================
8:0   cell      pool cell address of the first cell, {block[6:0], index[1:0]}
16:9  queue     global queue {cluster[2:0], queue[4:0]}
20:17 epoch     the core's view of the epoch
22:21 count-1   cells requested, 1 to 4
38:23 seq       sequence number of the first cell in its queue, wraps
47:39 reserved  0
===== ========= ==============================================================

A grant's request has index 0 and asks for cells seq to seq + count - 1 into
cell addresses cell to cell + count - 1. A reissue has count 1 and the index
of its cell. Sequence numbers of every queue restart at 0 when the core
reset is released.

2.3 Return tag
--------------

``mcr_tag`` has the following fields.

===== ========= ==============================================================
Bits  Field     Meaning
===== ========= ==============================================================
8:0   cell      pool cell address, bit 8 is the bank
16:9  queue     global queue, as in the request
20:17 epoch     epoch, as in the request
30:21 reserved  0
31    parity    XOR of bits 30:0, so the XOR of all 32 bits is 0
===== ========= ==============================================================

3 Credit protocols
==================

3.1 Schedule credits
--------------------

The scheduler holds 32 credits per cluster and spends one per entry. The
block pulses ``sched_credit[c]`` once for each departure that leaves cluster
c's window, when its read starts or when it is dropped during a port reset.
The credits restart at 32 when ``core_rst_n`` is released. An entry that
arrives at a full window is dropped, counted in SCHED_DROPS[c] and returns no
credit.

3.2 Return credits
------------------

The memory controller holds 32 credits, spends one per cell and sends a cell
only while it holds a credit. Each ``mcr_credit`` pulse returns one credit,
and at most one returns per cycle. Every cell accepted while the
``mc_clk`` side is out of reset returns exactly one credit, whether it is
delivered, dropped by a check, or dropped by a core reset. A cell presented
while the ``mc_clk`` side is in reset is ignored and returns none. A
``mc_rst_n`` reset also resets the controller to 32 credits.

4 Transfers around resets
=========================

No port accepts a transfer while the logic behind it is in reset. The core
domain leaves reset at the fourth or fifth ``core_clk`` edge after
``core_rst_n`` rises at the pin, and the other domains at the second or third
edge of their clock. The following table gives the outcome at each port.

=================== =============================================== ================================================
Port                During the reset                                After the release
=================== =============================================== ================================================
``sched_valid``     core reset: ignored, no credit                  accepted from the sixth ``core_clk`` edge,
                                                                    ignored before the fifth
``sched_credit``    low during core reset                           pulses with the first departures
``fetch_valid``     low during core reset, and while the core sees  a reissue walk starts after an ``mc_clk``
                    the ``mc_clk`` side in reset                    reset, and grants resume when it ends
``mcr_valid``       ``mc_clk`` reset: ignored, no credit; core      accepted from the fourth ``mc_clk`` edge
                    reset: accepted, dropped and credited
``mcr_credit``      low during ``mc_clk`` reset, owed credits       
                    continue during core reset
``egress_valid[i]`` low during port i or core reset                 rises when a word is in the FIFO
``egress_ready[i]`` ignored during port i or core reset             
APB                 ``presetn``: PREADY low; core reset:            after ``presetn``: an access waits and then
                    PSLVERR, PRDATA 0, no effect                    completes; after core reset: PSLVERR until the
                                                                    ``pclk`` side sees the core (4 ``pclk``
                                                                    cycles at most)
``desc_in``         passes, no reset                                passes
=================== =============================================== ================================================

The APB slave acts on the access phase (PSEL and PENABLE high). An access
whose access phase begins while the slave is still in its own reset waits with
PREADY low and completes normally when the slave leaves reset. An access that
the slave takes after its own reset is answered as it then sees the core:
with PSLVERR while the core is in reset, otherwise normally, with the
registers' values after any core reset. An access
caught by a core reset ends in one of two ways. If the core answered it and
the ``pclk`` side sees the answer before it sees the core go into reset, the
access completes normally with the register's value. Otherwise it ends with
PSLVERR and PRDATA 0. A write that took effect is cleared by the core reset.
The response words never change while the ``pclk`` side can take them, and
the reset itself is never taken as an answer, so PRDATA is never a mixture of
the two outcomes. An access in flight when ``presetn`` asserts either takes
effect once or not at all, and the order is free.

5 Registers
===========

Registers are 32 bits wide at 12-bit byte addresses, little endian. PSTRB
selects the byte lanes of a write. An unknown address gives PSLVERR and reads
0. A write to a read-only register is ignored and completes without error.
Unused bits read 0. Every register returns to its reset value on core reset
and keeps its value through ``presetn``. An access completes within 16
``pclk`` cycles while the core is running. The registers are the following.

===================== =============== ====== =========== ======================================================
Address               Name            Access Reset       Fields
===================== =============== ====== =========== ======================================================
0x000                 ID              RO     0x5042_0001 [31:0] identification
0x004                 STATUS          RO     live        [3:0] core's epoch, [10:4] free blocks of bank 0,
                                                         [17:11] free blocks of bank 1, [18] reissue walk active
0x010 + 4c (c = 0-7)  SHARE[c]        RW     16          [6:0] share limit of cluster c in blocks
0x030 + 4c            HELD[c]         RO     0           [6:0] blocks held by cluster c (allocator's count)
0x050 + 4c            SCHED_DROPS[c]  RO     0           [15:0] entries dropped at a full window
0x070 + 4c            EGRESS_DROPS[c] RO     0           [15:0] departures dropped during a port reset
0x090                 TAG_ERRORS      RO     0           [15:0] entries dropped for tag parity
0x094                 EPOCH_DROPS     RO     0           [15:0] entries dropped for epoch or not pending
0x098                 DATA_ERRORS     RO     0           [15:0] cells delivered with a data parity error
0x09C                 REISSUES        RO     0           [15:0] reissued cell requests
===================== =============== ====== =========== ======================================================

The counters saturate at 0xFFFF and are not cleared by reading. A write to
SHARE[c] is checked against the resulting share and the current shares of
the other three clusters of c's parity. If the four add up to more than 64
the write ends with PSLVERR and changes nothing. After reset STATUS reads
the new epoch, 64 free blocks in each bank and no walk, unless the core sees
the epoch change or the ``mc_clk`` side come back after its release, which
starts a walk (specification section 9.4).

6 Partition ports
=================

``pbuf_cluster`` has the following ports. All are on ``core_clk`` unless
noted, and the side is that of the partition's outline.

===================== === ===== ==== ================================================================
Port                  Dir Width Side Meaning
===================== === ===== ==== ================================================================
``core_clk``          in  1     N
``core_rst_n``        in  1     N    synchronous, synchronized by the top, registered once more here
``port_clk``          in  1     S    MAC clock, ``scan_clk`` in shift
``port_rst_n``        in  1     S    asynchronous, synchronized here
``test_mode``         in  1     N
``scan_en``           in  1     N
``scan_in``           in  4     N, S chains 0-2 ``core_clk`` (N), chain 3 ``port_clk`` (S)
``scan_out``          out 4     N, S
``sched_valid``       in  1     N
``sched_entry``       in  16    N    section 2.1
``sched_credit``      out 1     N    pulse per departure leaving the window
``sched_drop``        out 1     N    pulse per entry dropped at a full window
``fetch_valid``       out 1     N    pulse, at most four requests outstanding, answered in order
``fetch_queue``       out 5     N    local queue
``fetch_count``       out 3     N    1 to 4
``fetch_seq``         out 16    N    sequence number of the first cell
``grant_valid``       in  1     N    pulse, answers the oldest outstanding request
``grant_block``       in  6     N    bank-local block, cells 0 to count - 1 will arrive
``grant_share``       in  7     N    the cluster's share limit from SHARE[c]
``next_valid``        out 1     N    pointer operation, held with its fields until ``next_ready``
``next_op``           out 2     N    0 APPEND, 1 POP, 2 FREE
``next_last``         out 1     N    APPEND to an empty list, or POP of the list's only block
``next_queue``        out 5     N
``next_block``        out 6     N    bank-local block
``next_ready``        in  1     N    operation accepted this cycle
``next_resp_valid``   in  1     N    answer to a POP, in POP order
``next_resp_queue``   in  5     N
``next_resp_block``   in  6     N    block popped, the queue's next block, or its current block when it has none
``arrive_valid``      in  1     N    a cell of this cluster was written, at most one per 2 cycles
``arrive_cell``       in  8     N    bank-local cell
``read_slot``         in  1     N    pulse once every 8 cycles
``read_valid``        out 1     N    pulse in the cycle after ``read_slot`` only, start a read
``read_cell``         out 8     N    bank-local cell
``rdata_valid``       in  1     N    8 consecutive cycles per read, fixed latency after ``read_valid``
``rdata``             in  64    N    words 0 to 7 in order
``egress_valid``      out 1     S    ``port_clk``
``egress_data``       out 64    S    ``port_clk``
``egress_sop``        out 1     S    ``port_clk``
``egress_eop``        out 1     S    ``port_clk``
``egress_empty``      out 3     S    ``port_clk``
``egress_ready``      in  1     S    ``port_clk``
``egress_drop``       out 1     N    pulse per departure dropped during a port reset
``held_blocks``       out 7     N    blocks held by the cluster's own count
``lists_held``        out 1     N    some queue of the cluster has blocks in the top's list
``lists_elsewhere``   in  1     N    another cluster's ``lists_held`` is set, one cycle late
===================== === ===== ==== ================================================================

The cluster's held count (grants minus blocks freed when POP or FREE is
issued) can be below the allocator's, whose count falls only when the
operation executes. The cluster does not depend on the latency from
``read_valid`` to ``rdata_valid``.

7 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free.

Same queue granted and popped in adjacent cycles
  A grant never meets the update of a read, because it waits one cycle in an
  update cycle. A grant to a queue whose list is empty takes the current
  block when the queue has no current block and no POP answer pending, and
  the next block when exactly one of the two is present and the queue has no
  next block. Every other grant is an APPEND and raises the cluster's list
  length, so a POP that follows is issued behind it and executes after it.
  For example, a grant to a queue with a current block and one answer
  pending is an APPEND that finds an empty list and writes the head, and the
  answer becomes the next block. A grant to a queue with no current block
  and one answer pending becomes the next block, and the answer becomes the
  current block.

POP answer and read of one queue in one cycle
  The cluster registers the answer and applies it after the cycle's update.
  If the update finished the current block and the queue held no next block,
  the answer becomes the current block, otherwise the next block. An answer
  never arrives while the queue holds both.

APPEND and POP of one queue
  They execute in the cluster's issue order. A POP is issued only when the
  list length counted at issue is non-zero, so it always finds a block. A
  POP right behind an APPEND that wrote the head waits one cycle in the top
  and reads the written head.

Pointer operations on one SRAM in adjacent cycles
  An operation whose read would meet the write of the operation ahead of it
  on the same SRAM waits one cycle. Operations are never reordered, and POP
  answers return in POP order.

Pointer operations of several clusters
  The top takes the channels round robin. Operations of different clusters
  touch different queues, so their order is free.

Pool column read and written in one cycle
  The read uses one bank and the write the other, which are different
  macros. A cell is never read and written in one cycle.

Return FIFO, both bank queues ready
  The read side takes the bank that it did not take last, provided that
  bank's pool writer can accept the cell.

Grant and release in the same cycle
  Held and free counts take their next values (count plus grant minus
  release), so the counts are unchanged. A block released while its bank's
  free list is empty is granted no earlier than the next cycle.

Several clusters request in one cycle
  One grant per cycle, round robin among eligible clusters. Requests wait in
  the allocator's queues, four per cluster, and the requests of one cluster
  are granted in the order sent.

Register write to SHARE during traffic
  The new share applies to the allocator's eligibility from the next cycle
  and to the cluster's fetch policy through ``grant_share``. No block is
  taken back. A cluster above its new share gets no block until it holds
  fewer, which stops it for good if its head is uncovered, so shares are
  lowered only while the cluster holds fewer blocks than the new value.

APB write that breaks the bank sum
  PSLVERR and no change (section 5).

APB read of a counter while it counts
  The read returns the value before or after the increment. The order is
  free.

Schedule entry at a full window
  Dropped, counted in SCHED_DROPS[c], ``sched_drop`` pulses, no credit. A
  departure leaving in the same cycle makes no room for it.

Fetch during a reissue walk
  Grants pause. The cluster's request waits in the allocator's input
  register and is granted after the walk, and the fetch latency budget does
  not apply to it.

Epoch change during a reissue walk
  The walk restarts from block 0 with the new epoch.

Tag errors close together
  Each is dropped and counted. Only the first requests an epoch advance, and
  the others merge into that request until the core sees it acknowledged.
  Errors within the window of specification section 9.3 (6 ``mc_clk``
  cycles, 7 at coinciding edges) advance the epoch once, and errors further
  apart advance it once each.

Tag error around an ``mc_clk`` reset
  An advance request that is outstanding when the ``mc_clk`` side is reset is
  granted after the reset, besides the advance of the reset itself. The
  epoch then advances twice and no request is lost.

Arrival for a cell that is not pending
  Dropped and counted in EPOCH_DROPS. Only a faulty controller sends one.

Cell arrival and ``mcr_credit`` in one ``mc_clk`` cycle
  Both happen. Owed credits are counted and returned one per cycle.

Two resets together
  Each side restarts only when it is out of reset and sees the other side
  alive, so overlapping resets end in the state of the later release. Core
  and ``mc_clk`` resets together clear the epoch, and it advances once when
  the ``mc_clk`` side leaves reset, so STATUS reads epoch 1 afterwards in
  either order and at any overlap, whatever the epoch was. Resets that
  overlap at the pins are always joint, and so are resets less than one
  ``mc_clk`` cycle apart, or up to two or three at some phases
  (specification, section 10.3). Core and port resets together leave the
  cluster in drop mode from the core's release until the port's release is
  seen.

8 Derivative top pbuf_top_2p
============================

The derivative ``pbuf_top_2p`` (specification, section 17) has the module
name ``pbuf_top`` and the ports, external delays, formats, credit protocols,
reset behaviour and registers of sections 1 to 5, and it instantiates the
partition of section 6 as released. Its partition pins keep the same arrival
contract. ``arrive_valid`` comes at most once in two cycles to one cluster,
and a cell is read only at a later edge than the one that wrote it. The
latency from ``read_valid`` to ``rdata_valid`` and the fetch latency are the
base's in cycles, and so is the latency from a return's check to
``arrive_valid`` while no notice waits. The pool's clock gates
(specification, section 17.12) change none of these facts and no port.

The top's ports and registers behave as the base's, and only the timing of
``mcr_credit`` differs, for the better. The ID register reads the same value,
so software cannot tell the two tops apart. The block's part of the return
credit loop, counted as in specification section 15.4, stays at 13 cycles at
most (12 unless the ``core_clk`` and ``mc_clk`` edges coincide) at any order
of banks while every notice queue has at least five free places, where the
base's loop grows with every cell that waits for its bank's writer.

The following requests meet differently in the derivative, and every other
case of section 7 applies unchanged.

Pool column read and written in one cycle
  A register file can be read and written in one cycle at different words.
  A read and a write of one word never meet in function, because a cluster
  reads a cell only after its arrival and the cell is written again only
  after a new grant of its block.

Return FIFO, both bank queues ready
  The read side takes the bank that it did not take last, unless that bank is
  held for a notice queue that lacks room. One bank queue may be read in
  successive cycles.

Two copies of one cell back to back in a bank queue
  The first is delivered and the second is dropped, counted in EPOCH_DROPS
  and credited, as in the base.

Arrivals for one cluster in successive cycles
  The notices wait in the cluster's queue and reach ``arrive_valid`` one in
  two cycles, in the order of the writes.
