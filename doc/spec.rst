==========================
Sarzana-PBUF specification
==========================

1 Design
========

Sarzana-PBUF is the read side of a router traffic manager's packet buffer.
It is one of 16 slices of a 6.4 Tb/s router and serves eight 50GbE egress
ports. It keeps the heads of 256 virtual output queues in an on-die pool of
64-byte cells, fetches cells from external memory ahead of their departure,
and sends them to the eight MACs. Each departure is announced by the egress
scheduler as a schedule entry. The block fetches the cell from the memory
controller, holds it in the pool, and reads it out when the departure reaches
the head of its cluster's window.

The design has two levels. The level names are also the module names and the
names of the sign-off configurations, as the following table shows.

========= ================ ======================================= ==================== ======
Level     Module           Instances                               Outline              Layers
========= ================ ======================================= ==================== ======
Partition ``pbuf_cluster`` 8 (``u_cluster0`` to ``u_cluster7``)     3:2 (W:H) at 58%     M1-M6
Top       ``pbuf_top``     1                                       2:1 (W:H)            M1-M7
========= ================ ======================================= ==================== ======

A level's layers hold its supply grid and supply pins too, so the chip keeps
M8 and above over the top.

Each partition is one cluster engine of 32 queues with its own window,
ranking, staging buffer and egress FIFO. The top holds the shared resources:
the pool, the allocator, the pointer SRAMs, the return FIFO and the
registers. All 27 SRAM macros are at the top.

A derivative top level, ``pbuf_top_2p``, has the same module name and ports
and holds the pool in two-port register files. Section 17 describes it.

The main sizes are these.

===================== ======= ================================================
Quantity              Value   Note
===================== ======= ================================================
Clusters              8       one per egress port
Queues per cluster    32      parameter ``QUEUES``, 16 to 32 (8 x QUEUES <= 256)
Global queues         256     {cluster[2:0], queue[4:0]}
Window                32      departures per cluster, in flops
Pool                  512     cells of 64 bytes (128 blocks of 4 cells)
Pool banks            2       64 blocks each, bank = block[6]
Return FIFO           64      entries of 576 bits (two 32-entry bank queues)
Return credits        32      held by the memory controller
Schedule credits      32      per cluster, held by the scheduler
Default share         16      blocks per cluster
Epoch                 4 bits  held in the ``mc_clk`` domain
Sequence number       16 bits per queue, wraps
===================== ======= ================================================

Section 15 derives these sizes and their margins.

2 Clocks and modes
==================

The block has five clock sources. The clocks of different sources are
asynchronous to each other. Every clock root at the top passes a test clock
mux that selects ``scan_clk`` when ``test_mode`` is 1. The following table
gives the clocks under their constraint names.

================ ========= ========= ================== =================================== ===============
Clock            Period    Frequency Source             Contents                            Reset
================ ========= ========= ================== =================================== ===============
``core_clk``     1.000 ns  1.0 GHz   chip PLL           top and partitions                  ``core_rst_n``
``port_clk0-7``  1.176 ns  850 MHz   MAC of the cluster egress FIFO read side, port output  ``port_rst_n[i]``
``mc_clk``       1.000 ns  1.0 GHz   memory controller  return FIFO write side, credits,    ``mc_rst_n``
                                                        epoch
``pclk``         10.000 ns 100 MHz   APB                APB slave, crossing to the core     ``presetn``
``scan_clk``     10.000 ns 100 MHz   tester             every flop in shift                 none
================ ========= ========= ================== =================================== ===============

Setup uncertainty is 3% of each period (30 ps, 35.3 ps and 300 ps) and hold
uncertainty is 10 ps, in both modes. The partition sees its port clock on the
port ``port_clk``.

The block has two modes, as the following table shows.

======== ============= =========================== ===========================
Mode     ``test_mode`` ``scan_en``                 Clocks
======== ============= =========================== ===========================
func     0             0                           every functional clock
shift    1             1 to shift, 0 to capture    ``scan_clk`` at every root
======== ============= =========================== ===========================

The shift constraints set only ``test_mode`` by case analysis and leave
``scan_en`` free. Both the scan input and the functional input of every scan
flop are then timed on ``scan_clk``, which covers shift and capture. In shift
mode every reset synchronizer's output is held inactive. The register stages
that follow it (section 10.1) are on the chains, so in shift they hold chain
data. Section 13.1 gives the order in which the mode changes.

3 Data flow
===========

A departure arrives from the egress scheduler on the east side, for one cell
of one queue. The top registers it twice and delivers it to its cluster,
which writes it into the window. The entry is covered at once if the queue
already owns a spare cell for it. Otherwise the queue's deficit rises.

The ranking picks the queue whose earliest uncovered departure is nearest the
window head, skipping queues that have a request in flight. The cluster's
fetch stage decides the cell count, covers the departures that the request
will serve and sends the request to the allocator. The allocator grants a
block from the cluster's bank, records the cells as pending and sends the
fetch request north.

The memory controller returns each cell with a tag that names the pool cell.
The cell passes the return FIFO into the core domain, is written into the
pool, and the owning cluster is told that it arrived.

When a departure reaches the window head and its cell is present, the cluster
reads the cell from the pool through the rotator, one 64-bit word a cycle,
into its staging buffer. The departure leaves the window and returns a
schedule credit. The staging buffer drains into the egress FIFO, and the MAC
takes one 64-bit word per ``port_clk`` cycle. When the last fetched cell of a
block has been read, the block returns to the free list.

4 Partition units
=================

The partition contains seven units. Their state and latency are summarized
in the following table and described below.

=================== ============================================ ==================
Unit                State                                        Latency
=================== ============================================ ==================
``cluster_window``  32 entries, head and tail                    1 cycle (write)
``cluster_deficit`` deficit, surplus, avail, seq per queue       1 cycle
``cluster_rank``    requested flags, rank pipeline               2 cycles
``cluster_fetch``   fetch register, held count                   1 cycle
``cluster_reader``  current and next block, list length,         answers read_slot
                    arrived bitmap
``cluster_staging`` two cells of 512 bits                        8 cycles per cell
``cluster_egress``  8-entry async FIFO, port output register     2-flop crossings
=================== ============================================ ==================

4.1 cluster_window
------------------

The window is a circular buffer of 32 entries in flops. Each entry holds
valid, queue, sop, eop, last, empty and covered. The head is the oldest
entry. An entry is written in the cycle after it arrives from the top. An
entry that arrives when the window holds 32 entries is dropped and counted,
and a departure leaving in the same cycle makes no room for it. An entry
leaves the window when its read starts or when it is dropped during a port
reset. Either way the cluster pulses ``sched_credit``.

4.2 cluster_deficit
-------------------

For each queue the unit keeps the deficit (uncovered departures, 0 to 32),
the surplus (spare cells fetched and not yet matched to a departure), the
avail count (cells known to exist in external memory beyond the spares), the
sequence number of the next cell to fetch, and whether its latest entry came
right after another of its own. Section 6 gives the rules.
The surplus and avail counts never exceed 3, because a fetch adds to the
surplus only what it takes from avail, and avail is at most the ``more``
field.

4.3 cluster_rank
----------------

The ranking finds, in two cycles, the earliest valid and uncovered entry
counted from the head whose queue is not requested, and passes its queue and
window slot to the fetch stage. The first cycle finds the earliest uncovered
position of each queue and the second takes the minimum over queues. A queue is marked requested when the ranking picks it, and the
mark is cleared when the pick reaches the fetch register, where its
departures are covered, or when the fetch stage drops the pick. A queue with a
long uncovered run can therefore be fetched again in the next few cycles.

4.4 cluster_fetch
-----------------

The fetch stage is one register. It decides the count of the pick (section
6), covers the departures in the same cycle and pulses ``fetch_valid``. It
also holds the queue and slot of a listed pick that waits and the cluster's
allowances for short listed blocks (section 6.2), and registers
``lists_elsewhere``. Up to four requests per cluster may be outstanding, and
the top answers them in order. A new request also needs room in the cluster's pointer-operation queue
for one APPEND for every outstanding request and itself. The cluster counts
the blocks it holds (grants received minus blocks freed by POP or FREE) and
takes its share from ``grant_share``. The fetch policy of section 6 counts
every outstanding request as a held block.

4.5 cluster_reader
------------------

For each queue the reader keeps the current block (valid, block, index), the
next block (valid, block), the list length (blocks in the top's list) and the
number of POP answers pending (0 to 2), and it registers for the fetch
policy which queues have both places taken and which have none. It drives
``lists_held`` from a register that is set while some queue's list length is
non-zero. For each bank-local block it
keeps the number of cells fetched into it (1 to 4), and for each bank-local
cell an arrived bit. A grant is loaded into the queue's own flops or appended as
section 8 states.

At each ``read_slot`` the reader starts a read in the next cycle when the
head entry is valid and covered, its queue has a current block, the cell
{block, index} has arrived, a staging slot is free or released in that cycle
(section 4.6) and the port is not in reset. The read clears the arrived bit
and advances the index. When the last fetched cell of the current block has
been read, the next block becomes the current block at index 0 in the same
update, or the queue has no current block when it holds no next block. The
reader then issues POP for the finished block if the list length is non-zero
and FREE otherwise. Each APPEND and POP carries ``next_last``, which the
reader takes from the list length (section 8).

4.6 cluster_staging
-------------------

The staging buffer holds two cells in flops. The words of a read arrive with
``rdata_valid``, eight consecutive cycles in word order, and fill the slot of
that read. A slot drains into the egress FIFO one word a cycle with its
framing. Word 0 carries sop when the entry has sop, word ``last`` carries eop
and empty when the entry has eop, and words after ``last`` are not sent.

A slot is released in the cycle in which word ``last`` leaves it for the
egress FIFO. When that word leaves before the cell is complete, the slot is
released in the cycle after the eighth word arrives. A read takes its slot in
the cycle after its ``read_slot``, so a slot released in the ``read_slot``
cycle counts as free for that read. The drain of the older cell often trails
its fill by a few cycles of egress back-pressure, and a release one cycle
later would cost a cluster that reads in every slot the third of them.

4.7 cluster_egress
------------------

The egress FIFO is an asynchronous FIFO of 8 entries of 69 bits (data, sop,
eop, empty) with Gray pointers and two-flop synchronizers. The port side
drives ``egress_*`` from a register and moves a word when ``egress_valid``
and ``egress_ready`` are both high. The unit also holds the port reset
synchronizer and the port-reset drop mode (section 10).

5 Top units
===========

The top contains eight units. The following table summarizes them.

=================== =============================================== ===================
Unit                State                                           Latency
=================== =============================================== ===================
``pbuf_sched_in``   east register, distribution registers           2 cycles in, 1 out
``pbuf_alloc``      free lists, shares, held counts, pending,       3 cycles to north
                    owner and first seq per block, reissue walker
``pbuf_pointers``   head and tail SRAMs, link table, op queue       1 op per cycle
``pbuf_return``     return FIFO, Gray pointers, credits, epoch      section 15.4
``pbuf_pool``       16 SRAMs, column address muxes, pool writer     2 cycles per write
``pbuf_rotator``    8 x 8 word rotator, slot counter                1 register
``pbuf_regs``       APB slave, crossing, register file              16 pclk at most
``pbuf_desc_pipe``  two 320-bit registers                           exactly 2 cycles
=================== =============================================== ===================

``pbuf_sched_in`` registers the east inputs (cycle 1) and distributes each
cluster's entry through a register above that cluster (cycle 2). The
clusters' ``sched_credit`` pulses are registered once in the top and output,
and their ``sched_drop`` pulses go to the SCHED_DROPS counters.

``pbuf_alloc`` keeps a queue of four requests for each cluster, because a
cluster can send four requests before its first grant returns. A request is
written into its cluster's queue in cycle 7. The cluster never has more than
four outstanding, so the queue needs no back-pressure. The allocator grants
one block per cycle (cycle 8) and grants each cluster's requests in order. It
chooses round robin among the clusters whose queue holds a request, whose
held count is below its share and whose bank has a free block. The held count
counts only the blocks granted and not yet released. Both the eligibility and
the bank free counts are registered from their next values (count plus grant
minus release), so the choice, the free-list pop and the count update close
in one cycle. Each bank's free list is a FIFO of 64 block numbers in flops,
filled in order by reset. A grant loads the north output register (cycle 9),
pulses ``grant_valid`` to the cluster, sets the pending bits of the block's
cells 0 to count - 1, and records the block's owner queue and the sequence
number of its first cell. Grants pause while the ``mc_clk`` side is seen in
reset and during a reissue walk (section 9.4). The reissue walker is part of
this unit.

``pbuf_pointers`` executes pointer operations (section 8). It also registers,
for each cluster, whether another cluster's ``lists_held`` is set, and drives
that cluster's ``lists_elsewhere`` from the register.

``pbuf_return`` holds the return FIFO, its crossing, the credit return and
the epoch (section 9).

``pbuf_pool`` holds the pool and its writer, and ``pbuf_rotator`` delivers
the read words to the clusters (section 7).

``pbuf_regs`` is the APB4 slave on ``pclk``. It passes each access to the
register file on ``core_clk`` through a toggle handshake, and an access
completes within 16 ``pclk`` cycles while the core is running. The core
answers with a toggle change and two response words (read data and error),
which the ``pclk`` side loads when its synchronized toggle shows the change
while it sees the core alive. The words change only with an answer and keep
their value through a core reset. The ``pclk`` side sends its view of the
core's alive flag back to the core, and a core reset clears the response
toggle only after that view has fallen, so the ``pclk`` side has already
failed a waiting access and never takes the reset's change as an answer.

``pbuf_desc_pipe`` passes the 320-bit descriptor bus from west to east
through exactly two registers, with no reset.

6 Fetch policy
==============

6.1 Counters and the more field
-------------------------------

Each schedule entry carries a ``more`` field, the number of cells of its
queue held in external memory beyond this cell and not yet scheduled,
limited to 3. The field tells the cluster how many cells it may fetch beyond
the departures that it has seen. It lets a whole-block fetch ask only for
cells that exist.

When an entry for queue q arrives, the cluster applies these rules in order.

1. If surplus[q] > 0, the entry is covered and surplus[q] decrements.
   Otherwise deficit[q] increments.
2. avail[q] becomes max(0, more - surplus[q]), with the surplus after step 1.

The spare cells counted by the surplus are part of ``more``, which is why
they are subtracted. Each new entry replaces avail with the freshest count.

6.2 Fetch count
---------------

The fetch stage takes the pick of queue q with d = deficit[q]. If d is 0 the
pick is dropped. Otherwise, with h the cluster's held count plus its
outstanding requests and s its share, the count n follows from the first rule
of the following table that applies. A pick is listed when both places of q
(section 8) are taken, counting the requests of q that the reader has not yet
taken, or while q has such a request. The queue is
unheld when none of its places is taken and it has no request outstanding,
and in a run when its latest entry came right after another entry of q, as
the cells of a packet do. A pick is short when d + avail[q] < 4, and
contended while another cluster holds listed blocks (``lists_elsewhere``).
Distances are counted in entries from the window head to the pick's first
uncovered departure.

================================ ===========================================
Condition                        Action
================================ ===========================================
h >= s                           wait, no fetch
h = s - 1 (last block)           count 1 if the pick is the window head,
                                 otherwise no fetch
listed, short, contended,        wait, no fetch
distance 28 or more
listed, short, contended,        wait, no fetch
distance 16 to 27, no allowance
in a run, neither listed nor     wait, no fetch
unheld, d = 1, contended,
distance 28 or more
2h < s, d >= 4, or listed        n = min(4, d + avail[q]) (whole block)
with 4h < 3s
not listed, not in a run         n = 1
listed, not in a run             n = min(2, d)
otherwise                        n = min(4, d) (exact)
================================ ===========================================

A cluster keeps up to two allowances and earns one every eight departures
that leave its window, every 64 cycles at full rate. A listed, short and
contended request that leaves 16 to 27 entries from the head uses one. When
no fetch is allowed, nothing is sent and the pick is evaluated again in the
next cycle, so a pick that becomes the head, sees a block released or earns
an allowance is served without delay. While a pick waits, every pick whose
first uncovered departure is later waits behind it, so no request for a
later departure leaves while it waits. A pick whose queue has a request in
the fetch register sets no hold. The hold ends when its queue is picked and
no longer waits, or when its departure is covered. When the request leaves,
the first min(n, d) uncovered entries of q counted from the head are
covered, deficit[q] falls by min(n, d), surplus[q] rises and avail[q] falls
by n - min(n, d), and ``fetch_seq`` is seq[q], which then advances by n.

A request never asks for more cells than the departures and the ``more``
field have shown to exist, so the memory controller returns every requested
cell. A listed block costs an APPEND and a POP whatever its size, so below
three quarters of the share a listed pick fetches every cell that ``more``
shows, up to a block. Short listed blocks from every cluster would need more
operations than the pointer pipeline executes (section 15.2), so while
another cluster lists, a short listed pick waits at the window's tail, where
a queue scheduled at full rate fills its block in three entry times, and
away from the head it leaves only with an allowance, which limits each
cluster to one such block per eight departures on average. Allowances follow
each cluster's own departures, so the clusters do not earn them in the same
cycle. A cluster alone never waits, because its own lists cost the pipeline
at most two operations in 8 cycles.

Above half the share a pick outside a run covers one departure, or at most
two when it is listed. A queue whose entries alternate with other queues'
has its departures apart in the window, and a block that covers several of
them is held until the last is read, which keeps the share from nearer
departures and sends their requests in bursts as blocks are freed. With one
departure per block the requests follow the reads one for one. A queue in a
run takes its exact deficit, since ``more`` may show cells far beyond the
run, which a block would hold. A run's next block is read right after its
current block, and the POP of a listed block behind a next block of one
cell, issued when the current block finishes, would have one read slot's
time (section 8). So while another cluster lists, a run's pick whose grant
would be the queue's next block waits at the tail while it covers one
departure, until it covers two or its departure is 27 entries from the
head.

6.3 Shares and head reserve
---------------------------

Each cluster has a share limit in blocks (register SHARE, default 16). The
shares of the four clusters on one bank must add up to 64 at most, and a
register write that breaks this is refused. The allocator never grants a
cluster more than its share, and the cluster's own count keeps it from asking.

The last block under a share is reserved for the window head and holds one
cell. This keeps a cluster from stalling with every block held by cells whose
departures wait behind an uncovered head. A block is freed once every cell
fetched into it has been read, so the head's single-cell block returns as soon
as the head departs. Note that a share lowered below the blocks that a cluster
already holds takes no block back, so such a write can stop a cluster whose
head is uncovered. Shares are lowered only while the cluster holds fewer
blocks than the new share.

7 Pool and rotator
==================

The pool holds 512 cells in sixteen 256x64 SRAMs, arranged as 8 columns of 2
banks. The instance of column k and bank b is ``u_pool_col<k>_bank<b>``.
Column k holds word k of every cell, and each SRAM is addressed by the
bank-local cell {block[5:0], index[1:0]}. The cell address is 9 bits,
{block[6:0], index[1:0]}, and block[6] is the bank. Cluster c takes its
blocks only from bank c mod 2, so even clusters use bank 0 and odd clusters
bank 1.

A 3-bit slot counter t runs freely. In cycle t, column k is read for cluster
(k - t) mod 8, in that cluster's bank, with that cluster's address. Every
cluster therefore reads one column every cycle without conflict. Cluster c
reads column 0 in the cycles where (c + t) mod 8 = 0, and it starts each cell
in such a cycle, so its words arrive in order. ``read_slot`` marks this turn
once every 8 cycles, and ``rdata_valid`` marks the eight words after a fixed
latency set by the top. The rotator is registered.

Because a reader's bank follows its parity, the bank read in column k in
cycle t is (k + t) mod 2. Each bank is therefore free in four columns in
every cycle and in the other four in the next. The pool writer holds one cell
per bank and writes it in exactly two cycles, the free four columns in each.
It takes a new cell for each bank every two cycles, which gives one cell per
cycle across the two banks. After the second half the writer pulses
``arrive_valid`` to the owning cluster (global queue[7:5]). Reads never wait
for writes.

A column can be read in one bank and written in the other in the same cycle.
These are different macros, and they never hold the same cell, because a cell
is read only after it arrived and written only after the return check found it
pending (section 9.2).

8 Pointer operations
====================

Each queue's blocks form a list. The cluster keeps the current and the next
block in flops. The head SRAM holds each queue's first block beyond these two
and the blocks whose POP answers are on their way, the tail SRAM its last
block, and a 128-entry link table in flops the
successor of each block. Both SRAMs are 256x32 and addressed by the global
queue, with the block in bits [6:0]. Neither SRAM is cleared by reset, and
the top keeps no list length. The cluster counts the length of each list
when it issues, and it marks each operation with ``next_last``. An APPEND is
marked when the list is empty before it, and a POP when it takes the list's
only block.

The cluster issues three operations on its ``next_`` channel, as the
following table shows.

=========== ================================== ============= ==============
Operation   Effect                             Read stage    Write stage
=========== ================================== ============= ==============
APPEND q b  head[q] = tail[q] = b              none          head, tail
last = 1
APPEND q b  link[tail[q]] = b, tail[q] = b     tail          tail, link
last = 0
POP q b     release b, answer head[q]          head or tail  none
last = 1
POP q b     release b, answer head[q],         head          head
last = 0    head[q] = link[head[q]]
FREE b      release b                          none          none
=========== ================================== ============= ==============

The top takes the eight clusters' channels round robin into a 16-entry
operation queue and executes the operations in order through two stages. The
read stage reads the SRAM word that the operation needs, and the write stage
computes the new words, writes the SRAMs and the link table, answers a POP
and releases a POP's or FREE's block. An operation can enter the read stage
in every cycle, so the pipeline executes one operation per cycle. An
operation accepted while the operation queue is empty starts its read in the
same cycle and is in the read stage in the next, one cycle earlier than
through the queue.

The SRAMs are single-port. An operation waits one cycle at the head of the
queue when its read would use an SRAM that the operation ahead of it writes
in that cycle. This is the only stall. It also covers every hazard on one
queue, because each SRAM write is made before the next read of that SRAM,
and the link table is written and read in the write stage. For example, a
POP right behind an APPEND to an empty list of the same queue waits one
cycle and then reads the head that the APPEND wrote. The last POP of a list
reads the tail word when the head SRAM is being written, because a list of
one block holds that block in both words. The following table gives the
pairs that stall.

========================================= ===================================
Operation in the write stage              Next operation that waits a cycle
========================================= ===================================
APPEND with last = 1                      APPEND with last = 0, every POP
APPEND with last = 0                      APPEND with last = 0
POP with last = 0                         POP with last = 0
========================================= ===================================

A POP's answer returns on ``next_resp_*`` in POP order, two cycles after
its read stage. The cluster registers it at its input and applies it after
the same cycle's update of the queue. The block becomes the current block
when the queue has none after that update, and the next block otherwise. The
answer is needed only when the queue's current block is finished, at least 8
cycles after the POP is issued. Behind a next block of one cell those 8
cycles, less the registers on the way, are all the pipeline has, and a few
operations of other clusters queued ahead can take them. While another
cluster lists, the fetch policy has a run's next block cover two departures
when the run goes on (section 6.2), so a one-cell next block with a listed
block right behind it remains only where the run's next entry reached the
window after the next block was requested, as when the scheduler sends
below full rate, and for a cluster alone, whose POP meets no other
cluster's operations. An answer that arrives after the current block has finished
becomes the current block and is on the read path, two cycles later than an
answer without the input register. This happens only when the answer is
late behind a next block of one cell. A release returns the block to its bank's
free list and decrements the allocator's held count, at most one a cycle.

The operations of one cluster are issued and executed in order, and the
cluster counts the list length when it issues. A POP is therefore never
issued ahead of the APPEND that gave the list its block, and always finds
that block.

A queue has two places in the cluster, the current and the next block, and
each POP answer pending takes the place that its block will fill. A grant to
a queue with an empty list takes the first free place, with no APPEND: the
current-block flops when the queue has no current block and no answer
pending, and the next-block flops when exactly one place is taken, by the
current block or by a pending answer. In the second case the answer still
becomes the current block, because it is older. Every other grant issues
APPEND. A queue lists blocks in the top only while both of its places are
taken. When a block has been read and the list is empty, the cluster issues
FREE and no POP, so a queue that never holds more than two blocks costs one
FREE per block.

The following table gives the state of one queue and its rules in one
cycle. A grant still waits in a cycle with a departure update, so it never
meets an update.

======================================= ==========================================
Event                                   Effect
======================================= ==========================================
grant, list empty, no place taken       current block = grant, index 0
grant, list empty, one place taken      next block = grant
grant, otherwise                        list length + 1, APPEND (last when empty)
last cell of the current block read     current = next (index 0) or none, next
                                        cleared, then POP (last when the list
                                        holds one block) and list length - 1,
                                        answers pending + 1, or FREE
POP answer                              after the update, current block when the
                                        queue has none, else next block, answers
                                        pending - 1
======================================= ==========================================

The following properties hold in every cycle and are checked by assertions
in the reader and in the pointer-pipeline model (section 16). The blocks
granted to a queue and not yet finished are, in grant order, the current
block, the next block or the pending answers, and the top's list.

* The current block, the next block and the pending answers take at most
  two places.
* A next block without a current block has exactly one answer ahead of it.
* An answer never arrives while the queue holds both a current and a next
  block.
* The list length is non-zero only when both places are taken.

9 Return path, epoch and reissue
================================

9.1 Return FIFO
---------------

The return FIFO crosses from ``mc_clk`` to ``core_clk`` in nine 64x64
two-clock SRAMs. It is two 32-entry queues, one per pool bank, chosen by cell
address bit 8. Bank 0 uses SRAM addresses 0 to 31 and bank 1 addresses 32 to
63, and each queue has its own Gray pointers. SRAM k for k = 0 to 7 holds
data word k. SRAM 8 holds the tag in bits [31:0], the even parity of data
word j in bit 32 + j, and zero in bits [63:40]. The write side computes the
data parity. The write masks are tied to ones.

The read side takes at most one entry per cycle. It takes an entry from a
bank queue that holds one and whose pool writer can accept it, and when both
qualify it takes the bank that it did not take last. Each bank then gets a
cell every two cycles, the rate of its pool writer.

9.2 Checks
----------

The read side checks each entry in the following order.

1. Tag parity error. The entry is dropped, TAG_ERRORS counts it, and an
   epoch advance is requested.
2. Epoch not equal to the core's current epoch. The entry is dropped and
   EPOCH_DROPS counts it.
3. Cell not pending. The entry is dropped and EPOCH_DROPS counts it. Only a
   faulty controller can cause this.
4. Data word parity error. The cell is delivered and DATA_ERRORS counts it.

Every entry read returns one credit, whether it is delivered or dropped.
The pending bit of an accepted cell is cleared in the next cycle. A bank
queue is read at most every second cycle, so a second copy of the cell finds
the bit clear, is dropped by check 3 and never reaches the pool.

9.3 Epoch
---------

The epoch is a 4-bit count in the ``mc_clk`` domain. It keeps its value
through a reset of either side alone and is cleared only by the joint
reset. The core reset has a second reset synchronizer in the ``mc_clk``
domain, and the joint reset is the overlap of its output with the
``mc_clk`` side's own synchronized reset. A two-flop synchronizer samples
that overlap, so every epoch register takes the joint reset in the same
cycle however short the overlap is, and no gate combines the reset pins.
The epoch advances by one in each of the following cases.

* The ``mc_clk`` side sees the core reset asserted, while it is out of its
  own reset, unless that core reset began before a joint reset ended.
* The ``mc_clk`` side leaves its own reset.
* The ``mc_clk`` side grants an epoch-advance request of the core.

Advances that meet are made one a cycle. An ``mc_clk`` reset must advance
the epoch and not clear it, because a cleared epoch would reuse a value
whose copies can still be in the return FIFO.

The advance request is a request and acknowledge pair of toggles. The core
toggles its request on a tag error only when the acknowledge that it sees
equals the request. A tag error while the request is outstanding merges
into it, because the walk that follows the advance reissues every pending
cell. The ``mc_clk`` side advances the epoch when the request differs from
its acknowledge, and sets the acknowledge to the request in the same cycle.
It reads the request two cycles late, so that a core reset, which clears the
request together with the core's alive flag, is counted as the reset and not
as a request. While it sees the core side not alive it follows the request
with its acknowledge and does not advance. During its own reset it keeps the
acknowledge, so a request that is outstanding then is granted after the
reset, and none is lost. The joint reset sets the acknowledge to the request
that it sees, so a request made before the core reset is never granted after
it. Tag errors whose cells the input register takes up to 6 ``mc_clk``
cycles apart, or up to 7 when the ``core_clk`` and ``mc_clk`` edges
coincide, make one advance, and errors further apart make one each. These windows were measured on both tops at
``mc_clk`` phases of 0 to 999 ps with the return port bench (``make
return-merge-window``).

The core sees the epoch through a 4-bit Gray-code synchronizer, and each
advance changes one bit. Only the joint reset can change several bits. The
core is then in reset, or leaves it while the ``mc_clk`` side is still in
reset, so grants are paused and no fetch request carries a view taken while
the bits change. Every fetch request carries the core's view.

9.4 Reissue walk
----------------

A reissue walk starts when the core's view of the epoch changes and when the
``mc_clk`` side comes back from a reset (seen through the return FIFO's alive
flag). A new trigger during a walk restarts it from block 0. The walk first
waits 8 cycles, so that every grant decided before it started is recorded in
the pending map, and it advances only while the ``mc_clk`` side is seen out
of reset.

The walker visits the 128 blocks in order. It spends one cycle on each
pending cell of a block, in index order, and one cycle on a block with no
pending cell, so a walk lasts from 136 to 520 cycles. For each pending cell
it issues a one-cell fetch request
with the block's owner queue, the cell's sequence number (the block's first
sequence number plus the index), the current epoch and the cell address.
REISSUES counts the requests. Copies of the old epoch that arrive later are
dropped by the epoch check.

Grants pause from the cycle in which the core sees the ``mc_clk`` side go
into reset, or its view of the epoch change, until the walk has finished.
Requests meanwhile wait in the allocator's queues. When the side is seen back
from a reset, grants stay paused for one more cycle, in which the walk
starts. The walk therefore covers exactly the cells that were pending when
grants stopped, and no cell is requested twice in one epoch.

Requests are addressed by queue and sequence number, so a reissue returns the
same data as the original. At most one request of the current epoch for each
pending cell is outstanding at the controller. A controller reset discards
the old requests, and an epoch advance makes their copies fail the check.

10 Resets
=========

10.1 What each reset does alone
-------------------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer of two stages in its own domain. All
other flops have a synchronous reset or none. The top sends the synchronized
core reset through two register stages (one in the top, one at each
cluster's input) to every core flop, so the whole core domain leaves reset in
the same cycle, at the fourth or fifth ``core_clk`` edge after the release at
the pin. The east input register's valid bits are reset with the rest, so no
entry sampled before that edge is taken. The ``mc_clk`` and ``pclk`` sides
and each port side use their synchronizer's output directly.

The following table gives what each reset does when it is asserted alone.

================= ===========================================================
Reset             Effect alone
================= ===========================================================
``core_rst_n``    All core state restarts: windows, counters, pool state, free
                  lists, pointers, current and next blocks, answer counts,
                  pending bits and registers. A POP or answer in flight is
                  lost together with both ends. Both two-clock
                  FIFOs are emptied as a whole. The epoch advances by one.
                  Entries dropped from the return FIFO are credited. The
                  scheduler's credits restart at 32 and sequence numbers at
                  0, because the scheduler and the controller share this
                  restart.
``mc_rst_n``      The return FIFO is emptied, and the epoch advances by one
                  when the reset ends. The controller is reset too, so
                  dropped entries return no credit and its count restarts
                  at 32. The core holds fetches and grants while it sees
                  the ``mc_clk`` side in reset, then reissues every pending
                  cell before it grants again.
``port_rst_n[i]`` The egress FIFO of cluster i is emptied and its staging
                  buffer flushed, and ``egress_valid[i]`` is low. Until the
                  release is seen in the core, cluster i drops each departure
                  at its window head once the cell has arrived. The cell is
                  freed as if read, the credit returns, and EGRESS_DROPS[i]
                  counts it.
``presetn``       The APB slave and its crossing restart. The registers live
                  in the core domain and keep their values.
================= ===========================================================

No port accepts a transfer while the logic behind it is in reset. The
interface description gives the outcome at each port.

10.2 Two-clock FIFOs
--------------------

The return FIFO and each egress FIFO follow one rule. Each side has an alive
flag, 0 in its own reset and 1 after, sent to the other side through a
two-flop synchronizer. The return FIFO's synchronizers have no reset, so
each side's view of the other is valid as soon as it leaves its own reset.
Each egress FIFO's synchronizers are reset by their own side's reset, so
each side sees the other not alive for the first two cycles after its own
release. A side holds its
pointers at zero while it is in reset or sees the other side not alive, and
restarts only when it is out of reset and sees the other side alive. Entries
are therefore lost as a whole when either side resets, and no pointer is
cleared by one side alone while the other still uses it.

The ``mc_clk`` side returns exactly one credit for every entry that it
accepted while out of reset. It credits an entry when the core side reads
it, and credits every entry not yet credited when it sees the core side not
alive. It never returns more credits than entries written and not yet
credited, so a read indication that crosses during a core reset cannot add a
credit. An entry that arrives while the core side is not alive is dropped and
credited. Owed credits are returned one per ``mc_clk`` cycle.

10.3 Minimum lengths
--------------------

Each reset must last long enough for every clock, pipeline and handshake that
it clears. A flag crossing through a two-flop synchronizer is seen within
three cycles of the receiving clock (two stages and up to one cycle of
phase). The following table derives each minimum.

================= ========================================================== ========== =====================
Reset             Longest path that the reset must clear                     Needed     Minimum
================= ========================================================== ========== =====================
``core_rst_n``    core flops reset (3 ns), ``pclk`` side sees it and fails   57 ns      64 ``core_clk`` cycles
                  its access (30 ns), core sees that and clears the response
                  toggle (4 ns), toggle reaches the ``pclk`` side before the
                  core's release can (20 ns)
``mc_rst_n``      ``mc_clk`` flops reset (2 ns), core sees the side not      6 ns       32 ``mc_clk`` cycles
                  alive (3 ns) and clears its read pointers (1 ns)
``port_rst_n[i]`` port flops reset (2.4 ns), core sees the side not alive    6.4 ns     32 ``port_clk`` cycles
                  (3 ns) and clears its write pointer (1 ns)
``presetn``       ``pclk`` flops reset (20 ns), core sees the side not       24 ns      8 ``pclk`` cycles
                  alive (3 ns) and clears its crossing (1 ns)
================= ========================================================== ========== =====================

The core reset's other paths are shorter. The return FIFO's ``mc_clk`` side
sees it within 7 ns, which also advances the epoch and computes the owed
credits, and the port sides see it within 7.7 ns. The ``mc_clk`` reset's
minimum also leaves time for the controller, which shares the reset. Every minimum exceeds three cycles of its own clock, which fills
the reset-free alive synchronizers with valid values.

Resets may overlap in any order. Each side restarts when it is out of reset
and sees the other alive, so overlapping resets end in the same state as the
later one alone. When the core and ``mc_clk`` resets overlap, the epoch is
cleared and then advances once when the ``mc_clk`` side leaves reset, so it
ends at 1 in either order and at any overlap. The joint condition is judged
on the two resets as synchronized in ``mc_clk``, where each is asserted at
once and released at the second ``mc_clk`` edge after its pin, or the third
if a synchronizer stage resolves late. That edge comes more than one and at
most two cycles after the pin. Resets that overlap at the pins are therefore
always joint, and so is a reset asserted after the other's release at the
pin but before that release reaches its second edge. The core reset is not
counted. If it began
before the joint reset ended, the ``mc_clk`` side marks it and ignores its
alive flag's fall even when that falls after the side has left reset. The
mark ends once the side sees the core out of reset and alive, so the next
core reset alone advances the epoch again. The clear is correct because the
controller has discarded every old request and the core restarts.

Sixteen epoch advances alias the epoch. The chip must keep the controller's
longest drain time between any sixteen consecutive advances, whatever their
cause (core resets, ``mc_clk`` resets and tag errors). Two minimum-length
core resets back to back cause only two.

11 Floorplan
============

The top is laid out along the data flow, from the memory controller in the
north to the MACs in the south.

::

   north: mcr_*, mcr_credit, mc_clk, mc_rst_n, fetch_*, core_clk, core_rst_n
   APB, pclk and presetn at the north-west corner
  +-------------------------------------------------------------------+
  | return FIFO SRAMs, one above each pool column   | tag SRAM, alloc |
  | pool: 8 column pairs, banks face to face        | pointer SRAMs   |
  | rotator, pool writer, schedule distribution                       |
  desc_in | u_cluster4 | u_cluster5 | u_cluster6 | u_cluster7 | sched_*
  test    | u_cluster0 | u_cluster1 | u_cluster2 | u_cluster3 | desc_out
  +-------------------------------------------------------------------+
   south: egress_*, egress_ready, port_clk[7:0], port_rst_n[7:0]

The kit's SRAMs have every pin on their left edge, on M4. Each pool column is
therefore a pair of 16.72 by 42 um macros mirrored face to face around a
channel that holds its address, data and bank logic, about 45 um wide in
all. The return FIFO SRAM for word k (8.36 by 28 um) sits north of column k,
so each 64-bit slice runs straight down to the rotator. The tag SRAM, the
two pointer SRAMs and the allocator sit at the east end of the band.

The partitions are identical. Their pins from the top
are on the north edge, and their egress pins, ``port_clk``, ``port_rst_n``
and scan chain 3 are on the south edge, all on M5. The top reaches the south
row over the north row on M7, and the north row's egress reaches the south
edge the same way. Horizontal top wiring runs in the band and in the
channels, which are at most 12 um wide.

The outlines are derived from the first synthesis and fixed at RTL freeze.
The first estimates are a partition of about 90 by 60 um (22,000 cells at
58%) and a top of about 470 by 235 um. Four partitions and five channels take
about 420 um of the width, and the two rows with the SRAM band (28 + 42 um)
and the rotator band take about 235 um of the height.

12 Clock trees
==============

The core clock tree is built per level. Inside a partition the limits are
80 ps skew and 350 ps insertion delay. Across levels they are 100 ps skew and
600 ps insertion from the top root, and the top's tree allows for each
partition's insertion delay from its timing views. SRAM clock pins are
clocked about 40 ps ahead of the registers that drive them, at the fast
corner. The macro keeps its 50 ps hold at the fast corner while the flops
get faster, and the input setup paths have the slack to pay for it. The
``mc_clk`` tree gets delay stages below its first buffer, so that the return
SRAMs' write clocks can lead its registers.

Each ``port_clk`` tree lies in its partition and is fed from the south edge
through the top's clock mux. The ``mc_clk`` tree serves the return FIFO's
write clocks and the ``mc_clk`` side, and the ``pclk`` tree the APB slave.
Clock gates are wrapped integrated clock gates at both levels, with
``scan_en`` as their test enable.

In shift, ``scan_clk`` drives every tree at both levels. It enters at the
west edge, and a line of clock buffers runs from the port to the core,
``mc_clk`` and ``pclk`` clock muxes. Shift-only delay at the scan input of
the ``mc_clk`` and ``pclk`` muxes places those trees against the core tree.
Each partition's ``port_clk`` mux takes ``scan_clk`` from the core tree's
net at that partition's ``core_clk`` pin, through a tap buffer beside the
pin, so the two pins share the whole tree and differ only by the short
branch to the mux.

A port's hold in shift counts from the mean clock arrival with the early
edge outside and the late edge at the register, so part of the latency is
lost on every port path. Two domains are placed to absorb it without delay
on their functional paths. Each partition's ``port_clk`` pin receives
``scan_clk`` about 60 ps after its ``core_clk`` pin, which delays the egress
outputs, and the ``mc_clk`` tree is placed 40 ps ahead of the core tree on
placement estimates, which gives the memory-return inputs their hold. The
partition's shift constraints create ``scan_clk`` on ``core_clk`` and a
second clock, ``scan_port_clk``, on ``port_clk``, in step with it, whose
source latency holds the port pin 20 to 80 ps late, from its early edge
against the core pin's late one to its late edge against the core pin's
early one. Paths between the two trees and the ``port_clk`` ports are
repaired for that offset, while the ``core_clk`` tree and ports, which share
the top's core tree with their neighbours, carry none. The top places each
port pin again on the global routes and holds the routed layout to the
window at both corners.

12.1 Clock transition
---------------------

Every pin of a clock network is held to a transition limit at every corner
in both modes: the buffers, clock gates and clock muxes, and every register,
SRAM and partition clock pin. The constraints of both modes set it on every
clock with ``set_max_transition -clock_path``, and the tree builder aims
its leaves below it. The following table gives the limits.

============ ====== ===================================================
Level        Limit  Worst pin of release 1.1, SS
============ ====== ===================================================
Partition    80 ps  52.3 ps, a clock gate's output
Top          100 ps 87.2 ps on the trunk, 160.9 ps at an SRAM clock pin
============ ====== ===================================================

The kit's cells are characterised for input transitions of 5 to 320 ps, in
steps that double from 40 to 80 and 160 ps, and the SRAMs' clock pins for
9 to 227 ps. The partition's limit stays at the 80 ps point, 8% of the
``core_clk`` period, below the coarse last steps of the tables, and keeps
27.7 ps over its worst pin. The top's trunk crosses the die between the
partitions and its SRAM clock pins sit up to 160 um from a tree net of the
right arrival, so its limit is 10% of the period, 12.8 ps over the worst
pin of its tree. Release 1.1 had the SRAM pins and one clock gate's far
leaves (153.0 ps) over that. In release 1.2 the repair stages buffered those
clock nets, and the top's worst pin read 98.8 ps at SS, at the core clock
mux's scan input in shift (run R18). Since release 1.3 the tree stage meets
the limit with 10% in hand by itself: each SRAM clock pin is fed through
repeaters, one for each 60 um of wire, and the scan clock's trunk is routed
as clock nets in spans of 60 um. The top's worst pin reads 83.3 ps after the
tree stage and 82.7 ps after routing on the candidate layout (run R20).
A gated tree whose leaves lie on both sides of a partition can route far
around it, which the tree stage cannot foresee, so the routed-repair stage
reads each load of every clock wire of 150 um or more on the extracted
layout and gives a load over 90 ps a repeater at the middle of its routed
path (run R26 section 7).
The release 1.1 figures were measured on the final layouts of run R15 with
the extracted parasitics (run R16).

13 Scan
=======

Every flop is on a scan chain, and a chain stays inside one clock domain of
one level. The following table gives the chains.

========= ====== ==================== =========================================
Level     Chains Domain               Top ports
========= ====== ==================== =========================================
Top       0-5    ``core_clk``         ``scan_in[5:0]``, ``scan_out[5:0]``
Top       6      ``mc_clk``           ``scan_in[6]``, ``scan_out[6]``
Top       7      ``pclk``             ``scan_in[7]``, ``scan_out[7]``
Partition 0-2    ``core_clk``         ``scan_in[8+4c+k]`` for cluster c
Partition 3      ``port_clk``         ``scan_in[11+4c]`` for cluster c
========= ====== ==================== =========================================

Each reset synchronizer enters its domain's chain through a scan mux in front
of its first stage, because the kit's scan flops have no asynchronous reset.
Its two stages are chained in stage order at the head of the chain: the core
synchronizer on top chain 0, the ``mc_clk`` one on chain 6, the ``pclk`` one
on chain 7, and each port synchronizer on its partition's chain 3. The core
reset's synchronizer in ``mc_clk`` (section 9.3) follows the ``mc_clk`` one on
chain 6. The
remaining flops are stitched by location between the synchronizers and
``scan_out``. At the top, once the clock trees are built, each domain's
flops are stitched again in the order of a walk down that domain's tree
(nearest branch first at every net) and cut into the domain's chains in equal
shares, so that the two flops of a hop share their clock path down to a leaf
or near one, and the derates on parted clock paths do not make the hop a hold
path that needs delay. A chain that must change domain gets a lockup latch,
but with the chains above none is needed.

In shift, every domain boundary and chain hop is a hold path on
``scan_clk``, so hold is repaired in both modes.

13.1 Entering and leaving test mode
-----------------------------------

``test_mode`` changes only while every clock at the pins is stopped low, so
that no clock mux makes an edge or a short pulse at its root. Test mode is
entered from any state. It is left only through the power-up reset, in the
following order.

1. ``scan_en`` falls and ``scan_clk`` stops low.
2. Every reset pin is asserted. The synchronizers clear, and their outputs
   stay inactive until ``test_mode`` falls.
3. Every functional clock stops low.
4. ``test_mode`` falls, and every synchronized reset becomes active at once.
5. The functional clocks start again. Each reset is held for its minimum
   length (section 10.3), counted from the first edge of its clock.

Shifting leaves every flop in any state, the reset register stages and the
partitions' inputs from the top included. The block's state is therefore
undefined from the first ``scan_clk`` edge until the reset has reached every
flop. That is the third ``core_clk`` edge after ``test_mode`` falls in the
core domain, where the reset passes the top stage and the partition stage, and
the first edge of its own clock in every other domain. No port and no
invariant is judged in that time. An edge in test mode is never counted as an
edge of a reset.

The RTL's assertions follow this rule. Each is disabled from the moment
``test_mode`` rises, and is armed again only after three edges of its own
clock at which its reset is active and ``test_mode`` is low. The partition's
assertions therefore wait for the reset from the partition's register stage,
not for the synchronizer's output.

14 Power
========

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. The partition takes 0.5% and the top 2.5%, which at
0.63 V is 3.2 mV and 15.8 mV per rail. The partition's grid ends in M6
straps, which are its supply pins. The top's grid ends in M7 straps, one of
each supply every 5.4 um, which join the partitions' M6 straps and are the
top's supply pins. Each level's drop is read with its supply pins held at the
supply. The IR analysis uses the macro powers of the following table.

============================== ===== ======== ========
Macro                          Count Power    Total
============================== ===== ======== ========
``fakeram_256x64`` (pool)      16    2.5 mW   40.0 mW
``fakeram7_256x32`` (pointer)  2     1.5 mW   3.0 mW
``fakeregfile_64x64`` (return) 9     2.0 mW   18.0 mW
All macros                     27             61.0 mW
============================== ===== ======== ========

The standard-cell power for the analysis comes from the workload run's
activity. SLVT cells stay at or below 25% of the cells at each level. Hold
buffers stay under 8% of standard-cell area in the partition and 10% at the
top.

15 Budgets
==========

15.1 Throughput
---------------

Throughput is one cell per cluster every 8 core cycles, one cell per cycle
across the block, or 512 Gb/s. Each egress port carries 64 bits per
``port_clk`` cycle, 54.4 Gb/s, which is 85% of a cluster's core rate and
above the 50 Gb/s line rate. In steady state the port sets the pace, and the
core side refills a port's FIFO after a stall.

The workload run prints ``FIGURE cells_per_kcycle N``, which counts the
read slots that the port leaves open, as seen at the ports. Each cluster has
a read slot every 8 core cycles, at a phase fixed from the core reset, and a
departure read at slot T pulses ``sched_credit`` in cycle T + 3. A cell sends
``last`` + 1 words. Egress holds at most 9 words, the FIFO's 8 entries and
the output register, and the FIFO's writer sees a word taken at a
``port_clk`` edge from the second core cycle after that edge.

A read at slot T needs a free staging slot (section 4.6). With the cells read
at T - 16 and T - 8 in staging, the older one frees its slot only when its
last word enters the FIFO, so slot T is blocked by the port when

  W(T) = words of the cells credited in cycles up to T - 8
         - words taken on egress at ``port_clk`` edges before cycle T - 1

exceeds 9. Then

  cells_per_kcycle = sum over clusters c of 125 x reads_c / open_slots_c

where open_slots_c counts the slots that are not blocked and reads_c the reads
at those slots, over the measured window after a warm-up, with every clock at
its nominal period and no drops. A blocked slot leaves both counts. The goal
is 1,000 at least. A read path that reads at every open slot gives exactly
1,000, and one that loses one open slot in n gives 1000 (1 - 1/n). The rule
is exact when the cluster read at T - 8. After a slot without a read it
counts one cell too many and can call a slot blocked that had room.

The run also prints the figure of the earlier definition, credits per core
cycle with fewer than 3 credited cells outstanding, for comparison only. It
counts reads made in cycles that it calls blocked, so 1,000 is not its
ceiling. The run also prints the egress utilization,
beats (valid and ready) per ``port_clk`` cycle with ready high, averaged over
the ports.

15.2 Bandwidth
--------------

The following table sets the accesses needed at one cell per cycle against
those available.

============================ ================================ =============
Resource                     Needed per core cycle            Available
============================ ================================ =============
Pool reads                   8 words                          8 (a column each)
Pool writes                  8 words                          8 (4 free columns per bank)
Return FIFO, each side       1 entry                          1
Grants                       0.25 with whole blocks           1
Head SRAM accesses           0.5 with listed blocks whole     1
Tail SRAM accesses           0.5 with listed blocks whole     1
Pointer operations           0.5 with listed blocks whole     1 (0.5 when each stalls)
Pointer operations           0.75 in round robin over 32      1
                             queues (FREE only, bypass)
Fetch requests               0.25 to 1                        1
============================ ================================ =============

A block is listed only while both places of its queue are taken (section 8),
and each listed block costs an APPEND and a POP. Whole listed blocks cost two
operations per four cells, 0.5 per cycle at full rate. An operation stalls
only behind one that writes the SRAM that it reads (section 8), so even a run
of operations that all stall, at two cycles each, meets that need, and the
16-entry operation queue absorbs bursts. The tail SRAM serves a read and a
write for each APPEND to a list and the head SRAM the same for each POP that
leaves a block behind. Listed blocks of one to three cells from every cluster
would cost up to two operations per cell, more than the pipeline executes,
and their POP answers would reach the reader after the read slots that need
them. While another cluster lists, the fetch policy (section 6.2) therefore
lets each cluster send at most one short listed block per eight departures
on average, which at full rate adds at most 8 x 2 / 64 = 0.25 operations per
cycle. In round
robin over 32 queues the average request is about 1.3 cells. Without the
bypass each such grant would cost an APPEND and a FREE, 1.5 operations at
0.75 grants per cycle. The bypass leaves one FREE per block, 0.75 operations
per cycle, and single-cell blocks of every queue cost one FREE per cycle,
which never stalls.

Run R31 counted the operations in 4,000 cycles with every cluster busy and
the controller at 20 to 40 cycles, ``more`` = 0 unless the row says
otherwise. The following table gives the counts.

=================================== ====== ====== ====== ======
Queues per cluster in turn          APPEND POP    FREE   Stalls
=================================== ====== ====== ====== ======
one, ``more`` = 3, 200 cycles       912    916    0      345
two                                 1,140  1,142  0      744
three                               1,069  1,065  0      425
four                                911    911    455    277
five                                886    882    687    249
six                                 1,130  1,127  1,125  389
seven                               1,129  1,126  1,303  386
eight                               476    476    2,587  25
fourteen                            0      0      3,643  0
sixteen                             0      0      3,660  0
=================================== ====== ====== ====== ======

Above half the share a pick outside a run takes one cell, or two when it is
listed (section 6.2), so with six and seven queues in turn a block holds
about 1.4 cells, and the operations with their stall cycles took 94% and 99%
of the cycles. The operation queue was full in 30 cycles with seven queues
and never otherwise. With eight or more queues each queue's departures in
reach of the share fit its two places, and the lists fall away. Release 1.6,
which waited at the tail only, took 1,327 APPENDs and 1,325 POPs with two
queues, and its operation queue was full in 1,348 cycles.

15.3 Fetch latency
------------------

A departure's fetch request leaves the north port within 12 core cycles of
its schedule entry, without contention. The path is planned as follows.

======= ===============================================
Cycle   Stage
======= ===============================================
1       east input register (top)
2       distribution register above the cluster (top)
3       window write and cover check (cluster)
4 and 5 ranking (cluster)
6       fetch request output register (cluster)
7       allocator input register (top)
8       grant (top)
9       north output register (top)
======= ===============================================

The three spare cycles are for wire stages that the floorplan proves
necessary. Contention can add cycles. Contention is another cluster's grant,
an earlier request of the same cluster, a share at its limit (the first two
rules of section 6.2), a listed pick or a run's next block that waits while
another cluster holds listed blocks, or a reissue walk. A cluster alone
never waits for either.

A queue whose entries carry ``more`` = 0 shows one cell per entry. Scheduled
alone at full rate, it can have every request leave within 12 cycles only
with a block per departure, 32 blocks for the window against a share of 16,
so the share then paces its requests. In run R31 a cluster alone took at most
10 cycles with ``more`` = 3 (one or four queues in turn), and with ``more`` =
0 it took up to 44 cycles with one queue and 76 with two, each request later
than 12 cycles with the share at its limit in between (``make read-turns``).
Two queues in turn take one cell per departure above half the share, so the
share reaches its limit sooner than with one.

15.4 Return credit loop
-----------------------

The memory controller holds 32 credits and sends one cell per credit. At one
cell per cycle the credits cover a loop of 32 cycles. The block's part of the
loop is counted from the ``mc_clk`` edge at which the input register takes a
cell to the edge at which the controller takes the ``mcr_credit`` pulse that
returns its credit. Its steps are the following, in cycles of 1 ns, when the
``core_clk`` and ``mc_clk`` edges coincide, so that the first stage of each
crossing takes a full cycle.

=========================================================================== ======
Step                                                                        Cycles
=========================================================================== ======
write pointer register, with the return SRAM write                          1
write pointer synchronizer into ``core_clk``, two stages                    2
delay against torn pointer samples (``write_delay1_q``, ``write_delay2_q``) 2
write pointer seen (``write_seen_q``)                                       1
read decision, read pointer register and SRAM read                          1
read pointer synchronizer into ``mc_clk``, two stages                       2
delay against torn pointer samples (``read_delay1_q``, ``read_delay2_q``)   2
owed count and ``mcr_credit`` output register (``owed_q``, ``credit_q``)    1
controller's register that takes ``mcr_credit``                             1
Block's part of the loop                                                    13
=========================================================================== ======

At any other phase the two crossings together take one cycle less, and the
loop is 12 cycles. The output register is loaded from the owed count with the
credits of its own cycle included, so a read seen by the ``mc_clk`` side
returns its credit at the next edge. The credit follows the read whatever the
entry's checks decide. The return port bench measures 13 cycles at
coinciding edges and 12 at phases of 1 to 999 ps on both tops, with every
credit returned once (``make return-port``).

This leaves 19 cycles for the controller between receiving a credit and
presenting the next cell. The 32 credits also fit the return FIFO's worst
mix, because one bank queue alone has 32 entries.

The plan assumes that no cell waits in its bank queue. Each bank's pool
writer takes a cell every two cycles, so the FIFO is read at one cell per
cycle only while both bank queues hold entries (section 9.1). A stretch of
returns to one bank leaves a backlog of B cells, each holding its credit, and
the loop then takes 13 + c + B cycles for a controller that presents the next
cell c cycles after a credit. The controller waits for credits once that
exceeds 32, and the backlog drains only when the demand falls below one cell
per cycle. At the read rate of section 15.1 the demand stays near one cell
per cycle for long stretches, so the loop has no margin for an unbalanced
return order at full rate. No cell is lost, because the credits are the
return path's flow control, but the controller is held back. The derivative
of section 17 removes this limit at its cause.

15.5 Sizes and margins
----------------------

The window holds 32 departures, which at one cell per cluster every 8 cycles
is 256 cycles of look-ahead. After the 12-cycle fetch budget, about 10 cycles
from the north input to ``arrive_valid`` and up to 8 cycles for the read slot,
a departure fetched as it enters the window hides a controller latency of
about 220 cycles at full rate. How much of that a cluster gets depends on
how its departures share blocks.

* Departures from one queue per cluster share whole blocks. A queue whose two
  places are taken fills its block in the three entry times after its first
  uncovered departure enters, so its block is requested when that departure
  is 28 entries from the head (section 6.2), 224 cycles before its read
  slot. Less the fetch, the arrival and the read slot, the window hides
  about 195 cycles.
* Departures from two to four queues in turn fill a block more slowly. While
  other clusters list, a short listed block leaves away from the head only
  with an allowance, and otherwise at 15 entries from the head at the latest,
  120 cycles before its read slot. The window hides between that case and
  the one above, the less the more queues share the cluster.
* Departures that each take a block of their own are limited by the share.
  Of the default 16 blocks, the head reserve and the blocks of departures
  already read but not yet released leave about 15 for the departures
  ahead, which cover about 120 cycles at full rate. Less the fetch, the
  arrival and the read slot, the window hides about 90 cycles. Five or more
  queues in turn have departures 5 or more entries apart and fall in this
  case, because above half the share a pick outside a run takes one cell, or
  two when listed. With five to seven queues some of these blocks are listed
  and cost POPs as well (section 15.2).

Run R31 measured the figure of section 15.1 with every cluster busy, every
port ready, packets of 1 to 8 cells and the controller returning each cell
after a fixed latency, in steps of 10 cycles. The latency is the earliest
return, and the controller's port sends one cell a cycle, so a cell that
meets a burst of earlier ones leaves later. The following table gives the
longest latency at which the figure was 1,000 and the figure 10 cycles
later.

=============================== ============ ============ ==============
Queues per cluster in turn      ``more``     Latency      10 cycles later
=============================== ============ ============ ==============
one                             3            210          999
one                             0            200          988
one, cluster alone              0            200          991
two                             3            200          999
two                             0            150          999
three                           3            190          995
three                           0            130          997
four                            3            140          999
four                            0            110          998
sixteen                         3 or 0       90           982
single cells of 32 queues       0            90           936
=============================== ============ ============ ==============

With four queues and ``more`` = 3 the figure was 1,000 again at 160 cycles
and 996 to 999 from 150 to 200. The figures are rounded: at 200 cycles with
one queue and ``more`` = 0, and at 190 cycles with three queues and ``more``
= 3, one open slot in about 3,400 was missed.
The following table gives the figure with ``more`` = 0 at a controller
latency of 20 to 40 cycles (drawn per cell) and at 60 and 90 cycles, on both
tops, with one decimal where an open slot was missed.

============= ================= ================= =================
Queues        20 to 40 cycles   60 cycles         90 cycles
in turn       base, derivative  base, derivative  base, derivative
============= ================= ================= =================
1 to 4        1000, 1000        1000, 1000        1000, 1000
5             1000, 1000        1000, 1000        994.7, 999.7
6             1000, 1000        1000, 1000        994.4, 999.7
7             1000, 1000        1000, 1000        985.3, 997.6
8             1000, 1000        1000, 1000        1000, 1000
9             1000, 1000        1000, 1000        995.4, 1000
10 to 32      1000, 1000        1000, 1000        1000, 1000
============= ================= ================= =================

Five to fourteen queues in turn also read every open slot at 20 to 40
cycles with QUEUES = 16 and with seeds 1 and 2, and five to seven and
fourteen queues with a controller that sends its cells in request order
(``make read-turns`` holds a selection of these runs). At 90 cycles the base
top's return path adds its backlog (section 15.4), which the derivative
removes. Longer latency lowers throughput, not correctness. The scheduler's
32 credits match the window, so no correct scheduler overflows it.

The pool holds 512 cells, 128 blocks. The default share of 16 blocks gives a
cluster 64 cells, two per window entry, and the four shares of a bank add up
to the bank's 64 blocks. A cluster fetches whole blocks until it holds 8
blocks (half its share), and up to three quarters of it for queues that
list, which covers its whole window when its departures come from few
queues. Pool storage is 512 x 512 bits, exactly sixteen
256 x 64 macros.

The return FIFO holds 64 entries of 576 bits in nine 64 x 64 macros, two
bank queues of 32, and the credits are 32 in total (section 15.4).

The pointer SRAMs hold one global queue per word, 256 words for 8 x 32
queues, which is why ``QUEUES`` stays at 32 or below. The top keeps no list
length, because every APPEND and POP carries ``next_last``. Each cluster
keeps a next block of 7 flops (valid and block) and a 2-bit answer count per
queue, and a 12-flop answer register. The link
table holds a bank-local successor for each of the 128 blocks (768 flops).
The allocator keeps a 7-bit owner queue and a 16-bit first sequence number
per block (2,944 flops), because the owner's cluster parity is the block's
bank. It also keeps a 512-bit pending map and four requests of 23 bits for
each cluster (736 flops).

16 Protocol models
==================

The fetch, return, credit and departure protocol and the pointer pipeline are
model-checked in two small Murphi models under ``formal/``, before their RTL.
The protocol model runs at the smallest size at which requests collide (2
clusters, 3 queues, share 2) and checks that no departure is covered twice,
that every requested cell exists and arrives once with its own data, that
blocks are neither lost nor shared, and that no state deadlocks, across
resets of each domain and tag errors. Three further runs at a share of four,
where a listed pick can be short of a block, check the same properties with
the fetch count rules of section 6.2. Listed blocks in other clusters are a
state bit that may change at any time until the scheduler stops, and whether
an allowance is left is chosen freely in each step. The tail, middle and near
bands are scaled to a window of three, and between them the runs reach every
band. A listed pick is never the window head, and its wait ends once the
departures ahead of it leave, with or without the near band, because each
place of a listed queue holds a cell of such a departure. The near band bounds
the latency that the wait costs. A wait widened to picks that are not listed,
with no near band, stalls the window head. At two cells per block the
single-cell and exact counts coincide, so the model reaches the single-cell
rule but does not check the count that it gives, and the limit of two cells
for listed picks does not act. The model has no runs of entries and takes
every pick as outside a run, so the wait of a run's next block is not in
it. The read slot runs check them (``make
read-turns``, ``make read-slots``).

The pointer-pipeline model follows the pipeline of section 8 cycle by cycle,
with two clusters on one bank, two queues each and six blocks, and checks
block ownership, the word that each operation reads, FIFO order per queue and
deadlock. Six blocks is the fewest at which all five stall pairs of section 8
occur. Cover properties reach each pair, the last POP reading the tail, the
direct start and a POP that reads the link written by the APPEND just ahead
of it. Removing any one of the stall, its check on directly started
operations, the last POP's tail read, the grant bypass or its pop-pending
condition, the grant's wait in an update cycle, or either room rule of the
cluster's operation queue gives a counterexample. The room rules matter only
when a cluster's operation queue is short against its number of queues, so
the model cannot tell whether eight entries at 32 queues are more than needed.
The model holds the cluster's two places per queue (current and next block)
with the answer count and input register of section 8, and checks the
properties listed there. With two places, six blocks no longer give two
queues lists long enough for the stall pairs, and seven blocks do not finish
in the time limit, so the pipeline's collisions are reached in a second run
with one place per queue, the earlier rule. A grant loaded as the next block
regardless of a pending answer, or an answer placed by the state before the
cycle's update, each gives a counterexample. What each model leaves out,
its size and its run are stated with it under ``formal/``.

17 Derivative with a two-port pool
==================================

The derivative ``pbuf_top_2p`` is a second top level that holds the pool in
two-port register files. Its module is ``pbuf_top``, with the ports,
registers, clocks, modes, budgets, outline, layers and limits of the released
top, and it instantiates the partition as released. Its design description
selects the RTL of ``rtl/top_2p`` in place of the base's top, pool and return
FIFO, so the testbench runs on it unchanged and sets no parameter that tells
the two apart. Its sign-off configuration is ``pbuf_top_2p``. The rest of this
specification applies to the derivative except where this section says
otherwise.

17.1 Purpose
------------

At one cell per cycle the base's return credit loop has no margin for an
unbalanced return order (section 15.4). The cause is the single-port pool.
Readers hold four columns of each bank in every cycle, so each bank's writer
takes a cell only every second cycle, and a stretch of returns to one bank
leaves cells waiting with their credits in the return FIFO. On the base the
workload's credit check fails with seeds 6 and 8 in Verilator and 6 and 10 in
the simulator (top-level bench notes, section 5). In the derivative every pool
macro has its own write port, so the writer takes a cell in every cycle from
either bank.

17.2 Changes
------------

The following table sets the derivative against the base.

===================== ==================================== =========================================
Item                  ``pbuf_top``                         ``pbuf_top_2p``
===================== ==================================== =========================================
Pool macros           16 ``fakeram_256x64``, single-port,  32 ``fakeregfile_128x64``, two-port,
                      16.72 x 42 um                        8.36 x 33.6 um
Macros at the top     27                                   43
Pool macro area       11,236 um2                           8,989 um2
Column read select    2:1 by bank                          4:1 by bank and half
Pool writer           one cell per bank, four columns in   one cell a cycle from either bank, eight
                      each of two cycles                   macros in one cycle
Arrival notices       from each bank's writer              a queue of 18 notices per cluster
Return FIFO reads     each bank queue at most every        one bank queue in successive cycles
                      second cycle
Return check 3        pending bit                          pending bit and the cell accepted in the
                                                           previous cycle
Pool clock pins       16, on the ``core_clk`` tree         64, each behind a clock gate opened by
                                                           its port's enable (section 17.12)
===================== ==================================== =========================================

Everything else is the released design: the partition, the return FIFO's
storage and write side, the credits and epoch, the pointer SRAMs, the
allocator, the rotator, the registers and the descriptor pipeline.

The derivative's own units are the following.

========================= ==================================================== ===================================
Module                    Instance                                             Contents
========================= ==================================================== ===================================
``pbuf_pool_2p``          ``u_pool``                                           pool, column reads, arrival notices
``pbuf_pool_writer``      ``u_pool.u_writer``                                  holding register and write ports
``pbuf_notice_queue``     ``u_pool.g_notice[c].u_notice_queue``                arrival notices of cluster c
``pbuf_sram_pool_2p``     ``u_pool.u_pool_col<k>_bank<b>_half<h>``             register file wrapper, masks tied
``pbuf_macro_clock_gate`` ``u_pool.u_pool_col<k>_bank<b>_half<h>_rclk_gate``   clock gate of a file's ``rclk``
``pbuf_macro_clock_gate`` ``u_pool.u_pool_col<k>_bank<b>_half<h>_wclk_gate``   clock gate of a file's ``wclk``
``pbuf_return_2p``        ``u_return``                                         return FIFO, credits and epoch
``pbuf_return_read``      ``u_return.u_read``                                  read decision and entry checks
========================= ==================================================== ===================================

17.3 Pool organization
----------------------

Column k (0 to 7) holds word k of every cell, as in the base, in four
register files of 128 words of 64 bits, one for each bank b and half h. The
bank is block bit 6, as in section 7, and the half is block bit 5. The file of
column k, bank b and half h is ``u_pool_col<k>_bank<b>_half<h>``, and it is
addressed by {block[4:0], index[1:0]}, which is cell[6:0]. The following table
gives the four files of a column.

================================ ==== ==== ========== ==========
Instance                         Bank Half Blocks     Clusters
================================ ==== ==== ========== ==========
``u_pool_col<k>_bank0_half0``    0    0    0 to 31    0, 2, 4, 6
``u_pool_col<k>_bank0_half1``    0    1    32 to 63   0, 2, 4, 6
``u_pool_col<k>_bank1_half0``    1    0    64 to 95   1, 3, 5, 7
``u_pool_col<k>_bank1_half1``    1    1    96 to 127  1, 3, 5, 7
================================ ==== ==== ========== ==========

Each file has its read port on ``rclk`` and its write port on ``wclk``, and
both are clocked by ``core_clk``. The 32 files hold 32 x 128 x 64 bits, the
512 cells of the base.

17.4 Reads
----------

The read schedule is the base's (section 7). In cycle t, column k is read
for cluster (k - t) mod 8, in that cluster's bank (k + t) mod 2, with the
cluster's bank-local cell. Only the read port of the file of that bank and of
the cell's half is enabled, and only while the cluster is reading a cell, so
at most one of a column's four read ports is enabled in a cycle. No read port
is enabled while ``scan_en`` is high (section 17.8).

The read data pass a 4:1 select into the column register in the cycle after
the read. The select takes the bank from the slot phase and the half from the
address bit registered with the read, in the cycle in which the base's 2:1
select takes the bank. The column register loads only in the cycle after a
read of its column, so the outputs of idle ports never reach it. The
latency from ``read_valid`` to ``rdata_valid``, and to each word at the
rotator, is therefore the base's in cycles.

17.5 Writer
-----------

The writer (``u_pool.u_writer``) takes one return entry a cycle. Every entry
that the return FIFO reads is loaded into one holding register behind a clock
gate. An accepted entry is written in the next cycle into the eight files of
the cell's bank and half, one word in each column, at address cell[6:0]. The
write masks are tied to ones in the wrapper, because whole words are always
written, and the layout ties the 2,048 mask pins from a few tie cells per
file rather than one per pin. A written notice follows the write by one cycle
and goes to the notice queue of the owning cluster (global queue[7:5]).

Reads never wait for writes. A column can be read and written in one cycle,
in one file through its two ports or in two files. A read and a write of one
word at one edge do not occur (section 17.8).

17.6 Arrival notices
--------------------

A fetch's cells usually return back to back, so the writer can write a cell
for one cluster in every cycle, while the partition takes at most one
``arrive_valid`` in two cycles (interface, section 6). Each cluster therefore
has a notice queue (``u_pool.g_notice[c].u_notice_queue``) of 18 places of 8
bits, the bank-local cell, in flops. A queue releases a notice only in a cycle
after one without a notice, and the oldest stored notice goes first. A notice
passes straight to the pins when nothing waits, so ``arrive_valid`` comes
three cycles after the entry's check, as in the base. ``arrive_valid``
follows the write by at least one cycle, so a cluster reads a cell only at a
later edge than the one that wrote it. The assertion ``arrival_pacing``
checks the spacing at every partition's ``arrive_valid`` pin.

The depth follows from the longest run of returns to one cluster. A queue
fills at one notice a cycle and drains at one in two. When R entries for one
cluster are read back to back, about (R - 5)/2 notices wait in its queue when
the last of them is read, because a notice reaches the queue three cycles
after its entry is read and the first passes straight to the pins. The design
point is a run of 32 cells, a cluster's whole window, which leaves about 13
notices waiting. Up to five more entries of the bank can reach the queue after
the last count that showed room, because the hold below is registered and an
entry takes three cycles from its read to its notice. The queue therefore has
13 + 5 = 18 places. That sum leaves out the drain while those five arrive, and
a proof (formal notes, section 7) shows that a queue never holds more than 16
notices, so two places are margin.

A bank queue of the return FIFO is held (``bank_hold``) while the notice
queue of one of its four clusters has fewer than five free places, and the
read side reads no entry of a held bank. The bank queue is read in order, so
the other clusters of that bank wait too. No notice is dropped, and the
assertion ``notice_never_overflows`` checks each queue. Worked through
cycle by cycle, a run of 32 cells to one cluster alone is read without a
hold, and its bank is then held for about nine cycles while the queue drains
to 13 notices. A run of 26 cells or fewer sets no hold. The hold is the only
case in which the credit loop grows (section 17.13). A core reset empties the
notice queues with the rest of the core state.

17.7 Return FIFO read side
--------------------------

The read side (``u_return.u_read``) reads at most one entry a cycle, from a
bank queue that holds an entry and is not held. It may read one queue in
successive cycles, and when both queues qualify it takes the bank that it did
not take last. The writer takes an entry in every cycle, so while neither
bank is held the FIFO is read at one entry a cycle whenever it holds one,
whatever the order of banks.

The checks are those of section 9.2, with one addition to check 3. The
pending bit of an accepted cell is cleared one cycle after the accept, so a
second copy of the cell read right behind the first still finds the bit set.
The base reads a bank queue at most every second cycle and never checks such
a copy before the clear. The derivative's check 3 also drops an entry whose
cell equals the cell accepted in the previous cycle. The copy is counted in
EPOCH_DROPS and returns its credit, as in the base.

17.8 Read and write of one word
-------------------------------

Both ports of a register file are clocked by ``core_clk``, so a read and a
write of one word meet at one edge when both ports carry its address, and
the macro then gives no defined data. A functional read never meets such a
write, because a cluster reads a cell only after its notice, and the cell is
written again only after its block has been freed and granted again. A read
port is therefore enabled only for a cluster that reads a cell, since an idle
cluster's stale address would meet the rewrite of that cell. No read port is
enabled while ``scan_en`` is high, because the enables then come from
shifting flops. The write ports may write in shift, which changes only pool
contents that are undefined after shift anyway (section 13.1).

The kit's Verilog model of the register file has the pin names of a
single-port RAM, so the project writes its own model
(``models/fakeregfile_128x64.sv``) with the macro's pins. It returns unknown
data on a read and a write of one word at one edge, and from an idle read
port. The pool's assertion ``read_never_meets_write`` checks every enabled
read port against the write port of the same file in every cycle.

17.9 Floorplan
--------------

The partitions' rows, the return FIFO's nine SRAMs and the pointer SRAMs stay
exactly where the base places them (section 11). Each pool column becomes two
face-to-face pairs of register files. The files have every pin on their left
edge, on M4, so the two halves of a bank are mirrored around a channel of
11.84 um that holds their address, data and select logic, and a pair is
28.56 um wide. The bank 0 pair stands above the bank 1 pair, so a column is
67.2 um tall against the base's 42 um.

A stack of 67.2 um does not fit below the return SRAMs. Between the return
SRAMs and the partitions' north row there are 70.2 um, which would leave
3 um for the band that carries the rotator, the column registers and the
schedule distribution. Each column's stack therefore stands east of its
return SRAM, on that SRAM's pin side, 7.29 um away (27 rows for the SRAM's
pin vias and the writer's holding register), and reaches up into the return
FIFO's strip. The band keeps 29.16 um (108 rows, against the base's 100).
Column 7 does not fit between return SRAM 7 and the tag SRAM, so it stands in
the east strip beyond the pointer SRAMs. The floorplan finds every macro by
query, and a macro that has no place in the plan stops it.

Where the channels between the north partitions meet the band, the
descriptor pipeline's first stage, the allocator and their clock gates had
crowded the channel tops, and the router left hundreds of violations there.
Partial placement blockages of 25% density over the top 40 rows of each north
channel, and soft blockages over the first 20 band rows across each channel
top, keep those corners clear. The descriptor ports keep the base's place
beside the north row, where the pin placer would otherwise have put them
34 um lower.

The write masks of the 32 files are tied from two tie cells per file, each
serving a run of 32 adjacent mask pins from the channel, 64 tie cells for
2,048 pins.

17.10 Clocks
------------

Each register file has two clock pins, ``rclk`` and ``wclk``, so the pool has
64 clock pins against the base's 16, each behind a clock gate of its own
(section 17.12). Each is clocked about 40 ps ahead of the registers that
drive it at the fast corner, as the base's SRAMs are (section 12), counted
from the earliest of them, the writer's gated holding register included. The
lead is taken at the file's clock pin, with the gate's delay inside it. The
tree must keep the top's limits of 100 ps skew and 600 ps insertion across
levels, and the tree stage must meet the clock transition limit of
section 12.1 with 10% in hand at every clock-network pin, the gates and the
gated file pins included.

The pool's register-driven macro input pins rise from 1,184 to 2,560, 80 for
each file (two enables, two 7-bit addresses and 64 data bits). The
hold-buffer report gives their share apart, within the top's budget of 10%.

17.11 Power
-----------

The IR analysis takes 2.5 mW for each 128x64 register file. The requirements
give no power for this macro, so the figure is this specification's estimate.
The pool makes the base's 16 accesses a cycle in all, but in a run of returns
to one bank half a file is written every cycle and read every second cycle.
That is 1.5 accesses a cycle against a single-port macro's one, so the figure
is taken no lower than the 256x64's. The following table gives the macro
powers of the derivative.

================================= ===== ======== =========
Macro                             Count Power    Total
================================= ===== ======== =========
``fakeregfile_128x64`` (pool)     32    2.5 mW   80.0 mW
``fakeram7_256x32`` (pointer)     2     1.5 mW   3.0 mW
``fakeregfile_64x64`` (return)    9     2.0 mW   18.0 mW
All macros                        43             101.0 mW
================================= ===== ======== =========

The sign-off power run takes each file's power from its typical view and
the workload's activity. With free-running clocks, as in release 1.4, the
clock pins alone drew about 5.4 mW a file there (run R23), and the IR
analysis, which adds the 2.5 mW to that figure, carried about 8 mW a file,
more than the estimate. The gates of section 17.12 clock a file only at its
reads and writes, and the IR analysis keeps the 2.5 mW per file.

The top's share of the IR-drop limit stays 2.5% (section 14). The grid over
the band is strengthened for the pool's 80 mW against the base's 40 mW. The
rail at the top of the channel between partitions 4 and 5, which reaches the
grid through one via stack in the base, is fed through more than one.

17.12 Gated pool clocks
-----------------------

Each of the pool's 64 register-file clock pins is driven through a clock gate
of its own, in the derivative's macro-clock gate wrapper
``pbuf_macro_clock_gate``. The wrapper holds one eight-times integrated clock
gate of the kit (``ICGx8DC_ASAP7_75t_L``, instance ``u_icg``). A file's 25 fF
clock pin and its short net load the gate with about 28 fF, and the kit's SS
view gives the eight-times gate about 45 ps of output transition there. The
common wrapper of section 12 holds a one-times gate, which the flow may not
resize, and the same view gives it about 400 ps into that load against the
top's clock-path limit of 100 ps. The gates are named after their file, as
the following table shows for the file ``u_pool_col<k>_bank<b>_half<h>`` of
port p = 2b + h.

=========================================== ======== ======================= ===========
Gate (in ``u_pool``)                        File pin Enable                  Test enable
=========================================== ======== ======================= ===========
``u_pool_col<k>_bank<b>_half<h>_rclk_gate`` ``rclk`` ``read_enable[k][p]``   ``scan_en``
``u_pool_col<k>_bank<b>_half<h>_wclk_gate`` ``wclk`` ``write_enable[p]``     ``scan_en``
=========================================== ======== ======================= ===========

A gate's enable is its port's own enable, and the port enables are those of
release 1.4. The read enable of port p in column k is high when the column's
ring register holds a read whose bank and cell bit 7 select port p, and
``scan_en`` is low (section 17.4). The write enable of port p is high in the
cycle after the writer accepts an entry whose cell bits 8 and 7 select port p
(section 17.5). Both come from registers in the cycle before their edge, and
the read enable also from ``scan_en``. The gate's latch takes the enable while
``core_clk`` is low, so a gate passes exactly the edges at which its file
reads or writes.

At an edge at which its enable is low, the gate holds the file's clock pin
low. The file then neither reads nor writes, as with its port enable low in
release 1.4, and its read data output holds the word of its last read instead
of becoming undefined. Read data are used only in the cycle after a read, when
the column register loads (section 17.4), so a held output is never taken.
The assertions ``read_gate_open`` and ``write_gate_open`` check at every file
that each edge at which a port enable is high reaches that port through its
gate.

The gates' test enable is ``scan_en``, as for every clock gate of the design
(section 12). In shift every gate is open, so the files are clocked by
``scan_clk`` as in release 1.4. The read enables stay low in shift, and a file
may be written from the shifting flops as before (section 17.8).

The return FIFO's nine files stay ungated. Their write clocks are on
``mc_clk``, whose tree has delay stages so that the return SRAMs' write clocks
lead its registers (section 12). A gate in those branches would take its delay
from that lead at the 639 write-side input pins, and would move the shift-mode
offset between the ``mc_clk`` and core trees on which the memory-return inputs
keep their hold. At one cell a cycle the nine files are written and read in
nearly every cycle, so their 18 gates would save only about 7 mW of the files'
49.7 mW (run R23).

Each gate is placed beside its file's clock pin, so the gated net is short.
The 64 gated branches are built as a macro-clock structure of their own, fed
per column or per pair of columns from an upper ``core_clk`` tree net, so that
no tree net carries a dozen branch taps. In release 1.4 one level-2 net of
190 um carried the first repeaters of 12 macro branches beside its driver.
Two level-3 buffer inputs on it read 94.6 ps at the tree stage and 95.0 ps
after routing at SS (runs R22 and R23), over the 90 ps that the 10% margin
allows. The tree stage and the routed layout must keep the clock transition
limit of section 12.1 with 10% in hand, at most 90 ps, at every clock-network
pin at SS, TT and FF in both modes. The gates' pins and the gated file pins
are included.

The lead of about 40 ps at the fast corner (section 17.10) is defined at the
file's clock pin, gate included. Each branch therefore reaches its gate's
clock input earlier by the gate's own delay, and the gate's enable must meet
the gate's setup against that earlier clock. The enable paths start at
registers and are short. If the lead ended at the gate's clock input,
each file pin would trail its registers by the gate's delay at FF, and the
pool's 2,560 register-driven input pins would need that delay again in hold
buffers.

The pool files' power is taken at the sign-off workload and summed from the
sign-off power run's per-instance figures over the 32 files and their 64
gates. It leaves out the fixed 2.5 mW per file that the sign-off
configuration adds for the IR analysis (section 17.11), because no design
change moves it. The following table gives the targets against release 1.4
on the same workload.

============================= ===================== ===========================
Power at the workload         Release 1.4 (run R23) Target
============================= ===================== ===========================
Pool files and their gates    176.6 mW (no gates)   at most 40%, 70.6 mW
Block                         373.4 mW              at least 100 mW lower,
                                                    at most 273.4 mW
============================= ===================== ===========================

The expected figure follows from the kit's typical view of
``fakeregfile_128x64``, which charges 1.345 pJ on each rising and each falling
edge of each clock pin, whatever the port's enable. At 1 GHz that is 2.69 mW a
pin, or 172.2 mW over the 64 free-running pins of release 1.4, nearly all of
its files' 176.6 mW. Most of the rest is the files' leakage (4.1 mW in run
R23). At one cell a cycle each column reads one of its four files in every
cycle, and the writer writes one file in each column, so 16 of the 64 pins
are clocked in a cycle. A quarter of the edges gives about 43 mW, and with the
rest about 47 mW, 27% of release 1.4's. The gates' own power is expected to
bring the sum to about 30%. These figures rest on the register file's typical
view and are estimates (section 17.13). The IR analysis keeps the 2.5 mW per
file.

17.13 Budgets
-------------

The steps of the return credit loop are those of section 15.4, so the
block's part of the loop is 13 cycles at most and the controller keeps 19
cycles between receiving a credit and presenting the next cell. The writer
takes an entry in every cycle, so no cell waits in its bank queue for the
pool, and the 13 cycles hold at any order of banks while every notice queue
has room.
The loop grows only while a bank is held (section 17.6), by the cycles of
the hold. The workload's credit check must pass with seeds 1 to 12 in both
simulators, with the throughput figure of section 15.1 at 1,000.

The read path from a register file's clock pin to the column register holds
the file's clock-to-output time (218 ps in the kit's model) and the 4:1
select, one select level more than the base's. It must close in one cycle at
SS with the base's margins, scan, clock gates, OCV and uncertainty included.

The first synthesis counts the cells of each item that the derivative adds:
the 4:1 selects, the notice queues, the writer's wider fan-out and the mask
ties. The kit has no 4:1 multiplexer, so the selects take at least one more
cell per bit than the base's over 512 bits. The top's ceiling is 38,280
cells, twice the derivative's estimate of 19,140 (the top's 17,640 and 1,500
for the pool). The 64 pool clock gates count against the same ceiling.

The kit's register files, like its SRAMs, have a timing model at one typical
corner only. The read path's slack, the early clocks of the 64 pool clock
pins and the macro-pin share of the hold buffers rest on it and are
estimates, and so are the pool's power of section 17.12 and the IR drop,
through the power figure of section 17.11.

18 Estimates
============

The kit's SRAM models are characterized at one typical corner only. Every
figure that rests on their timing is therefore an estimate. These are the
SRAM clock-to-output time (218 ps) and its 50 ps setup and hold, the 40 ps
early SRAM clock of section 12, the SRAM stages of the latency and credit
budgets, and the macro-pin share of the hold-buffer report at both corners.
The macro powers of section 14 are the specification's values, not figures of
the models. The outline estimates of section 11 rest on the macros' abstract
views and stand until the first synthesis. Section 17.13 gives the
derivative's estimates.
