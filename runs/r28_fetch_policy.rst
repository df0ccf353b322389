.. ============================================================================
.. r28_fetch_policy.rst : fetch policy for queues in turn, laid out again
.. ============================================================================

=====================================================
R28 Fetch policy for queues in turn, and a new layout
=====================================================

1 Faults and tests
==================

Runs at the top's ports of release 1.6 found three faults of the fetch
policy, rows G1 to G3 of design review section 10. Each has runs in ``make
read-turns`` (``tests/cases/read_turns.txt``), which fail on release 1.6's
RTL and pass on this run's, and each mend has an edit of ``make
read-turns-broken`` that fails. The locked bench is unchanged and passes.

=============================== ================================ ================== ==================
Fault                           Runs                             Release 1.6        This run
=============================== ================================ ================== ==================
Two to four queues in turn on   ``turn2`` to ``turn4``, both     778, 840, 970      1000
every cluster lose read slots   values of ``more``, 16 queues,   (773 and 948 with  in every run
(G1)                            both tops                        ``more`` = 3)
Sixteen queues in turn starve   ``turn16`` alone and on eight    756 to 897, 594    1000
the share (G2)                  clusters, 5 to 10 cycles, 16     for single cells   in every run
                                queues, both tops
A cluster alone waits beyond    ``alone`` runs, every request    up to 39 cycles    10 cycles at most
12 cycles (G3)                  within 12 cycles of its entry    late, share free   with ``more`` = 3;
                                unless the share was at its                         later only with the
                                limit in between                                    share at its limit
=============================== ================================ ================== ==================

2 Causes
========

A listed block costs an APPEND and a POP at any size. Release 1.6 made
listed blocks whole by waiting at the window's tail, which a queue that
takes every entry fills in three entry times, but a queue that takes every
second or fourth entry reached 27 entries from the head with one to three
departures and was listed in blocks of that size. With two queues per
cluster the pipeline took 1,327 APPENDs and 1,325 POPs in 4,000 cycles and
its operation queue was full in 1,348 of them, so POP answers reached the
reader after the read slots that needed them.

Above half the share the exact rule covered every uncovered departure of
the pick's queue. With sixteen queues in turn these were two departures 16
entries apart, and each block was held from the first's read to the
second's, so sixteen queues needed sixteen blocks and the head reserve was
left to one queue at a time.

The tail wait applied whatever the load, also in a cluster alone.

3 Rules tried
=============

Each idea was judged by the read slot bench at the controller latencies of
the faults and at the latencies that section 15.5 of the specification
gives, and by the locked bench's workload in the simulator with seeds 1 to
6. The following table gives the main steps and why each was kept or left.

============================================ =====================================================
Rule                                         Result
============================================ =====================================================
Wait only while another cluster lists, near  Two to four queues 1,000. ``trio_100:75`` (CI) 966,
bound 16 in place of 28                      since its short blocks then left 120 cycles ahead
Near bound 20, 22, 24                        22 passed two to four queues and every CI run, but
                                             five queues overloaded the pipeline (993, operation
                                             queue full in 798 cycles)
Last block for the earliest uncovered        Sixteen queues 1,000, but ``pair_200+4@293`` (CI) fell
departure instead of the head                to 141 (180 when limited to the share's distance),
                                             because single-cell blocks wasted a small share
Wait while the top's operation queue holds   Unstable: POPs follow APPENDs by about 200 cycles, and
2 to 6 operations                            the figure fell to 806 to 998 in the few-queue runs
Near bound by block size (16 for one or two  ``pair_150`` 921 to 977, trio runs 975 to 998
cells, 22 or 28 for three)
Tail wait at 28, allowances between 16 and   Every run passed with two allowances earned per 64
27 (kept)                                    cycles. Per 32 cycles two queues overloaded (983)
Listed blocks whole from avail at any share  Locked workload 991 to 999, credit stalls in seeds 3,
                                             5 and 6; kept below three quarters of the share
One cell for every unheld queue above half   Locked workload as above; kept for queues outside a
the share                                    run of their own entries
Allowances per 64 cycles, timers reset       All clusters earned allowances in one cycle; now one
together                                     per eight departures of the cluster
============================================ =====================================================

4 Figures
=========

The read slot figure with every cluster busy and queues strictly in turn,
packets of 1 to 8 cells and ``more`` = 0, on this run's RTL and release
1.6's (seed 1), is given below for the base top. Latency 20 to 40 draws each
cell's latency from the range.

=========== ====================== ====================== ======================
Queues in   20 to 40 cycles        60 cycles              90 cycles
turn        this run, 1.6          this run, 1.6          this run, 1.6
=========== ====================== ====================== ======================
1           1000, 1000             1000, 1000             1000, 1000
2           1000, 778              1000, 779              1000, 786
3           1000, 840              1000, 847              1000, 841
4           1000, 970              1000, 958              1000, 957
5           1000, 994              997, 995               974, 995
6           1000, 1000             998, 1000              963, 999
7           996, 994               988, 997               989, 976
8           1000, 1000             982, 982               980, 972
9           1000, 1000             996, 998               949, 981
10          999, 998               999, 992               978, 980
11          994, 1000              997, 999               970, 981
12          1000, 1000             996, 996               944, 953
13          996, 1000              994, 996               942, 910
14          990, 995               989, 1000              921, 909
15          1000, 997              1000, 1000             1000, 802
16          1000, 756              1000, 696              1000, 642
20          1000, 996              1000, 937              1000, 768
24 to 32    1000, 1000             1000, 1000             1000, 1000
=========== ====================== ====================== ======================

Five to fourteen queues stay below 1,000 in some cells of the table on both
releases. A review of the new rule with monitors of its own traced
them to requests that leave in bursts near the share (an excess of up to 69
cells over one a cycle with seven queues) and queue at the controller's
port, which sends one cell a cycle, so some cells left up to 109 cycles
after their request; on the base the return path's backlog adds to it, and
the derivative reads 1,000 at 20 to 40 cycles in every case but seven queues
(995). The same review found that the first rule, with listed blocks whole
from avail at any share and allowances per 64 cycles, lost slots with eight
queues in bursts of three cells (989 to 999, release 1.6 1,000); the final
rule reads 1,000 there. With five and six queues at 90 cycles the final rule
reads 974 and 963 against release 1.6's 995 and 999.

5 Layout and sign-off
=====================

All three levels were laid out again on the working build. The partition
met timing at once (setup +51.1 ps at SS, hold +8.0 ps at FF). The base top
did not:

======================================== ============================ ==============================
Descriptor stages held in                Global route                 Top, after routed repair
======================================== ============================ ==============================
the whole channel and strip (as in R27)  12,897 tracks of overflow,   stage failed
                                         146% at 410.4, 74.1 um
the upper half of the north height       adjusted-capacity overflow   setup -10.3 ps at SS
                                         only, 130% in the band
the north height, both halves            (trial) 140% at 112.9, 75.2  not run
lower 160 bits in the lower half,        adjusted-capacity overflow   setup +50.2 ps at SS
upper 160 in the upper half (kept)       only, 134% in the band
======================================== ============================ ==============================

The new partition ports moved 253 of the partition's 265 pins, since pins
follow its placement. The top's placer then put both descriptor stages
beside the channel between the partition rows, and 1,123 repair buffers of
the stage to stage wires stood in that channel against 346 in run R27 (a
count of the buffers between each channel cell and its driver). With all
bits in the upper half the wires crossed the band above the partitions,
where the allocator sits, the routed repair found the wires crowded and
made only small changes, and the allocator's reissue counters kept -8.8 ps.
The split shares the two corridors as run R27's placement happened to.

A sign-off run with ``--record`` on this build gave SIGNOFF PASS on all
three levels, but the project's utilization check failed: the partition
filled 59.1% of its frozen core at floorplan against 58% +- 1 (R27 58.3%).
The reader's registered flags of queues without a place were replaced by
the same flags formed from its place registers, which removed 32 flops:
synthesis 15,906 cells and 2,660 um2 against 16,024 and 2,681, floorplan
58.6%, and every bench figure above the same (commit 5a4f3a3). Its
clean-checkout build moved 253 partition pins again, and the base top's
shift check stopped it: a slew repair buffer on the scan leg inside partition
6's port clock mux put that partition's port_clk pin 71.1 to 87.6 ps after
its core_clk pin in shift, against the window of 20 to 80 ps. With that net
kept as built (commit 25787e1) the next build left 846 router violations at
cluster 1's north edge (global route 143% at 201.8, 62.7 um). Both commits
were reverted, the design went back to commit 204a99b's, and the
utilization stays a listed miss of the project's check list. The
record run's sign-off figures were:

    SIGNOFF PASS pbuf_cluster: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pbuf_top_2p: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ============ ============ ============
Figure (sign-off)            Partition    Base top     Derivative
============================ ============ ============ ============
Setup at SS                  +65.6 ps     +41.0 ps     +48.0 ps
Hold                         +7.0 ps      +9.7 ps      +2.7 ps
Cells after synthesis        16,024       30,179       34,544
Wire length                  100,953 um   949,147 um   958,713 um
Power at the workload        4.08 mW      159.03 mW    225.97 mW
Static IR drop, worst rail   0.32%        1.64%        1.01%
============================ ============ ============ ============

6 Not checked, and weaknesses
=============================

- Five to fourteen queues in turn read below 1,000 in some mixes (section
  4), and with five and six queues at 90 cycles the new rule reads less than
  release 1.6.
- The fetch protocol model chooses contention and allowances freely, leaves
  out the run flag and the three-quarter bound (which change nothing at its
  sizes) and cannot tell the single-cell count from the exact count. The
  proof against release 1.1 leaves out listed steps and the single-cell rule
  at deficits above one.
- A cluster alone with ``more`` = 0 waits for its share, up to 44 cycles with
  one queue; no schedule of one queue with ``more`` = 0 can meet 12 cycles
  at full rate with a share of 16 (specification section 15.3).
- The read slot bench's controller latency is its earliest return; cells
  queue at its one-cell-a-cycle port, so the latencies of section 15.5 are
  lower bounds of what a controller must meet.
- The share-2 and share-3 probes still do not drain in 6,000 cycles.
