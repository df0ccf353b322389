.. ============================================================================
.. r17_area_recovery.rst : the partition's area taken back in its RTL
.. ============================================================================

=========================================
R17 Partition area recovery
=========================================

1 Measurement
=============

The utilization check read 61.6% of the partition's core at floorplan in
release 1.1 (R15), against 58% +- 1. The outline is frozen (die 90.72 by
60.48 um, core 5,164.8 um2), so the cells at floorplan had to fall from
3,181.5 um2 to 3,047 um2 or less, and to about 2,996 um2 for 58.0%. The
synthesis trials of R14 moved the area by 0.4% at most, so the area was
looked for in the RTL.

The partition's RTL was synthesized with each unit kept as a module of its
own, in a scratch run of the flow's synthesis script with that one setting
added. Kept borders cost about 17 um2 against the flat netlist (2,836.2
against 2,818.7 um2). The following table gives each unit's area before the
next-block change (commit 758756d's parent), in release 1.1 and after this
run's changes. The reader's figure leaves out its operation queue, which has
a row of its own.

================== ========== ============ ========= ==================
Unit               Before     Release 1.1  R17       Flops (R17)
                   next block
================== ========== ============ ========= ==================
cluster_reader     671.5      867.7        795.8     1,246
cluster_op_queue   61.6       63.0         63.9      116
cluster_deficit    633.9      633.7        531.8     992
cluster_window     410.1      409.5        409.9     682
cluster_staging    401.3      402.0        401.5     1,058
cluster_egress     257.4      257.1        257.8     659
cluster_rank       108.8      108.9        110.8     70
cluster_fetch      93.7       93.6         87.1      136
Total (kept units) 2,639.2    2,836.2      2,659.6   4,962
================== ========== ============ ========= ==================

The next-block change grew the reader alone, by 196.2 um2 with kept borders
(174 um2 in the flat netlist) and 268 flops: the next block and its valid
flag per queue (224 flops), the registered POP answer (12) and the
departure pipeline's wider fields.

The flat netlists of the flow were split by kind with ``runs/area_by_kind.py``
(committed with this record). An enable multiplexer is a cell that drives a
flop's D pin and reads that flop's own output, directly or through one
inverter. The scan flops that the floorplan swaps in are counted at the
floorplan, beside the netlist.

====================== ============ ==========
Kind (um2)             Release 1.1  R17
====================== ============ ==========
Flops (4,978 / 4,962)  1,451.6      1,447.0
Scan swap at floorplan 362.8        361.6
Clock gates            23.6         40.4
Enable multiplexers    160.3        127.2
Other logic            1,182.8      1,042.5
Netlist total          2,818.4      2,657.1
At floorplan           3,181.5      3,019.1
Utilization            61.6%        58.5%
====================== ============ ==========

The register groups of release 1.1 are these, with the section of the
specification that sets each size. Widths are in bits.

=========================== ===== ===== ===== ======================================
Group                       Width Depth Flops Size set by
=========================== ===== ===== ===== ======================================
staging words               64    16    1,024 two cells of eight words (4.6)
window payload              18    32    576   32 entries, each entry's fields (4.1)
egress FIFO entries         69    8     552   8 entries of data and framing (4.7)
sequence numbers            16    32    512   16-bit sequence per queue (1, 6.2)
arrived bits                1     256   256   one per bank-local cell (4.5)
deficit                     6     32    192   0 to 32 uncovered departures (4.2)
current block               6     32    192   bank-local block per queue (4.5)
next block                  6     32    192   bank-local block per queue (4.5, 8)
list length                 6     32    192   up to 62 listed blocks, share 64 (8)
cover tag                   5     32    160   tag of 32 window entries (4.2)
last index                  2     64    128   1 to 4 cells per block (4.5)
operation queue             14    8     112   8 operations (4.4)
fetch register              69    1     69    one request (4.4, 6.2)
surplus, avail              2     64    128   0 to 3 each (4.2)
current index, POP answers  2     64    128   4 cells; 0 to 2 answers (4.5)
current and next valid      1     64    64    per queue (4.5)
rank masks                  32    2     64    two-cycle ranking (4.3)
egress output register      70    1     70    port output register (4.7)
window valid and covered    1     64    64    per entry (4.1)
other pipeline and control  -     -     303   head, departure, requests, pointers
=========================== ===== ===== ===== ======================================

No group is wider or deeper than its section needs, with one exception: the
fetch register held the queue's next sequence number (16 bits) beside the
sequence number and the count from which it is formed.

2 Changes
=========

Three changes were measured, each on the flat netlist of the flow's synthesis
script and at the floorplan, before any layout.

A. The deficit unit updated every queue's deficit, cover tag, surplus and
   avail in every cycle, through 32 copies of the update adders (specification
   section 6.1 and 6.2). At most two queues change in a cycle, the fetch's
   and the new entry's. One update is now formed for the fetch's queue, with
   an entry of that queue in the same cycle, and one for an entry of another
   queue, and each queue's 15 bits are loaded through a clock gate of the
   project's wrapper only when a fetch or an entry hits the queue, or in
   reset.
B. The reader's 32 list lengths had an incrementer and a decrementer each. A
   grant is held back in a cycle with a departure update (section 8), so at
   most one list changes in a cycle, and one adder now serves them, each
   length loaded through a clock gate.
C. The window covered a fetch's departures with four tag compares per entry,
   against the four tags that the fetch register carried with four enables.
   It could compare each entry's tag offset from the first tag with the
   take, and the fetch register could drop the derived tags, enables and the
   next sequence number.

============================ ============ =============
Changes                      Netlist um2  At floorplan
============================ ============ =============
none (release 1.1)           2,818.7      61.6%
A and B                      2,657.4      58.5%
A and C                      2,668.4      58.7%
B and C                      2,691.6      59.1%
A, B and C                   2,596.3      57.3%
A, B and C's sequence number 2,657.5      58.5%
============================ ============ =============

A and B keep every register and its next value, so the function is that of
release 1.1 by construction, and they bring the partition nearest 58%. With
C as well the partition would fall to 57.3%, further from the target than
A and B, and C was taken only in its part that removes state held twice: the
next sequence number is now added after the fetch register (``fetch_seq``
plus ``fetch_count``). Both fields were loaded together through the same
clock gate and cleared together, so the sum equals the held field in every
state reachable from reset. The rest of C is not in the design.

The first layout of A, B and the sequence number ended at +14.0 ps of setup
at the slow corner in the flow's final report, against +39.7 ps in R15. The
lookups of the counters for the fetch's and the entry's queue load the
counter flops (one QN drove 7.9 fF at a 133 ps slew), and synthesis maps
every such path to within 25 ps of the clock, so many paths stopped at the
repair's 10 ps margin. The partition's setup margin was raised to 50 ps
(``flow/pbuf_cluster/settings.tcl``). A run at 30 ps ended at +37.4 ps, and
at 50 ps at +58.3 ps, each with 3,330 um2 of cells after routing.

3 Function
==========

The twelve testbench runs pass unchanged with seed 1 in Verilator and in the
simulator. A first version of A failed them all: ``6'(~entry_spare)``
widened the 1-bit flag before inverting it, so an uncovered entry took 63
from the deficit, and the deficit unit's invariant assertions fired at 104
ns. The flag is now inverted into a signal of its own.

The equivalence checker proved release 1.1's RTL equal to the synthesized
netlist of A and B (mode replace, registers free, with ``scan_en`` and
``test_mode`` at 0 and library clock gates read as enables). The release's
counter and list-length registers were renamed to their new places in a copy
of its reference (``deficit_q[q]`` to ``g_counts[q].deficit_q`` and so on),
so that the synthesis hints pair them. The same job on the netlist with the
sequence number change ended without an answer after 1,030 s, because the
release's 16 flops of the next sequence number have no partner; that part
rests on the argument above and on the testbench.

A review of A and B worked the cases of the design review's section 6
through the change and found no functional fault. It also ran the old and the
new unit side by side in Verilator for 12 seeds of 400,000 cycles with
random inputs and resets, with no mismatch.

4 Run
=====

The partition was laid out from synthesis to GDS at commit 3938803 (A, B,
the sequence number and the 50 ps margin) and signed off with
``signoff run signoff/pbuf_cluster.toml``. All checks passed but ``record``,
whose figures had moved by more than 2% from ``runs/signoff.csv``:

::

    fail cell_area_um2: 3307.8, recorded as 3478.9 (within 69.6)
    fail power_mw: 3.8161, recorded as 4.704 (within 0.0941)
    fail synth_cells: 16077, recorded as 17803 (within 356)
    fail wire_length_um: 95364, recorded as 91588 (within 1.83e+03)
    SIGNOFF FAIL pbuf_cluster (not signed off): 27 passed; failed: record; ...

The following table compares the partition's figures with release 1.1. Power
is the sign-off's figure at the testbench's sustained workload, at its
default corner.

====================================== ============ =============
Figure                                 Release 1.1  R17
====================================== ============ =============
Utilization at floorplan               61.6%        58.5%
Synthesized cells                      17,803       16,077
Cell area after routing (um2)          3,478.9      3,307.8
Setup, slow corner (ps)                +47.0        +54.2
Hold, fast corner (ps)                 +8.4         +7.6
Hold buffers, share of cell area       3.81%        3.17%
core_clk skew, sign-off figure (ps)    10.5         22.2
Clock latency, sign-off figure (ps)    232.7        231.1
Static IR drop                         0.28%        0.29%
Power (mW)                             4.70         3.82
Sequential / clock power (mW)          2.90 / 1.47  2.14 / 1.33
Lines, branches covered                100%, 100%   100%, 100%
Mutants caught                         86.7%        90.0%
Gate-level runs                        24 of 24     24 of 24
Throughput, cells per 1,000 cycles     1000         1000
====================================== ============ =============

Power falls by 19%, most of it in the flops: the counters and list lengths
of 32 queues no longer take a clock edge in every cycle.

Three figures are worse than in release 1.1.

- Hold at the fast corner, +7.6 ps against +8.4 ps. The worst path is in
  both layouts a scan hop between two staging words behind different clock
  gates, and the flow repairs it to its 10 ps margin on its own parasitics.
  The difference lies within what the sign-off's extraction takes from the
  flow's.
- The sign-off's core_clk skew, 22.2 ps against 10.5 ps, within the
  partition's 80 ps. The 64 new clock gates of A and B put 672 flops behind
  gates of their own, and the tree builder balances gated branches against
  free ones coarsely.
- The testbench's run time, 68.4 s against 41.4 s. The run was made beside
  another layout and simulation on the machine, and its bench is unchanged.

The mutant check drew 40 mutants on the new RTL, and the four survivors are
those argued in the testbench notes, section 4.1.

5 Not run
=========

The top was not signed off on this partition in this run; R18 does that
with the clock-path transition limits of R16. Part C was not laid out.
