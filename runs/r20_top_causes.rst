.. ============================================================================
.. r20_top_causes.rst : the top's port inputs and clock network at their causes
.. ============================================================================

===========================================================
R20 The top's port inputs and clock network at their causes
===========================================================

1 Run
=====

Release 1.2 (commit 90e1d19, runs R18 and R19) signs off both levels, but the
top kept thinner margins than release 1.1 and a clock network that the repair
stages, not the tree stage, brought within its limits. This run traced each
figure to its cause on release 1.2's layouts and fixed the causes in the top's
tree and repair stages and in its constraints. The RTL, the bench and the
partition are unchanged: the partition, laid out again with the changed
scripts, gave the same DEF, GDS, LEF and timing views, byte for byte.

The traces read release 1.2's final top (R18, byte-identical to R19's) in
sessions made like sign-off's timing sessions: one corner and one mode,
sign-off's exported database and SPEF, its library list and the top's
constraints with the role of the corner set. The flow's own view of the same
paths was read in sessions made like its stages (both modes, slow and fast
corners, the stage's estimates). Fourteen trial layouts of the top, T1 to T14,
followed in working builds at eight threads, each judged with the sign-off
command's slack, clocks and electrical checks or the project's own checks
(section 7). The sign-off command ran whole on T11, the candidate, with
``--record``, and the project's checks with it; T12 to T14 mend the one fault
that it found, and T14 is the layout of release 1.3 (section 8). Where this
record says "the candidate", its figures are T11's; release 1.3's own are
those of run R21.

2 Descriptor inputs
===================

2.1 The path of release 1.2's worst setup
------------------------------------------

Release 1.2's worst setup at SS, +3.3 ps, ran from ``desc_in[16]`` to
``u_desc_pipe.stage1_q[16]``. It carried six hold cells. The terms of its
checks, in ps:

================================== ============== ============== =============
Term                               Hold, FF func  Hold, FF shift Setup, SS func
================================== ============== ============== =============
Reference register                 g_block[114].  pending_q[472] g_link[2].
                                   block_seq_q                   successor_q
Reference arrival                  224.5 early    306.8 early    438.2 late
Input delay                        20.0           20.0           440.0
Capture arrival (stage1_q[16])     293.1 late     394.4 late     390.9 early
Capture less reference             +68.6          +87.6          -47.3
Clock uncertainty                  10.0           10.0           30.0
Library hold or setup time         -5.7           -5.7           20.9
Data path delay                    184.6          184.7          458.5
Hold cells on it (cell delay)      6 (141 ps)     6 (141 ps)     6 (351 ps)
Slack                              +131.6         +112.8         +3.3
================================== ============== ============== =============

The hold need at FF is the capture's lead over the reference plus the
uncertainty and the hold time, less the 20 ps input delay: 52.9 ps in the
functional mode and 71.9 ps in shift. The reference pin gives no
reconvergence credit, so the derate of 0.95 and 1.05 acts on both clock
paths whole: of the 68.6 ps, 25.8 ps are that derate and 42.8 ps the nominal
difference between a register at the mean and the first descriptor stage,
which hangs 12 buffers deep on a late branch. The port's buffers gave about
44 ps ahead of the wire to the register, so the path needed some 10 ps of
hold delay in the functional mode and 28 ps in shift, and the flow's 25 ps
allowance on these inputs in shift asked for about 53 ps. It had 141 ps.

2.2 Where the hold delay came from
----------------------------------

Two of the six cells came at the tree stage's repair and four at the repair
on the global routes. On the global routes the flow's estimate put the capture
register's clock at 351.1 ps at FF, where extraction puts it at 293.1 ps: the
platform's wire values price the top's long clock wires up to 40% slower than
extraction (``clkbuf_10_4__f`` 53.4 ps against 37.9 ps, ``clkbuf_2_0__f``
52.7 ps against 35.4 ps). The capture thus seemed 92.6 ps behind its
reference instead of 68.6 ps, and the whole top with it: the global-route
repair found hold misses down to -57 ps and added 2,309 hold buffers. On the
same database, global routes estimated with the kit's extraction rules read
this path's hold at 134.7 ps in the functional mode at FF, against 107.7 ps
with the platform's values and 131.6 ps in sign-off.

Release 1.1 had room because its global-route repair happened to leave this
path alone: its two hold cells on ``desc_in[16]`` came at the tree stage, its
shift hold slack at FF was 36.6 ps, and the 4,106 hold buffers that it gained
after the tree stage went to other ends (the worst on the global routes was
``mcr_credit``). The estimate error was the same; where it fell differed.

2.3 The fixes
-------------

* The repair stages after the trees take their estimates from the kit's
  extraction rules (a hook of the router, ``estimates_from_extraction``, top
  only).
* The port budgets count from the register nearest the clock's mean
  arrival, which the constraints choose when they are read. The stages read
  them before any parasitics, so the flow's register for the descriptor
  inputs arrived 8.9 ps earlier at SS than sign-off's. With
  ``budgets_on_parasitics`` (top only) a stage makes its parasitics first.
* Hold repair keeps the setup margin (``hold_setup_margin``). Without it the
  hold repair on the global routes spent the setup slack of descriptor inputs
  down to zero, and routed repair could not win it back.
* The allowance on the core-domain inputs' hold in shift falls from 25 to
  15 ps: on T4 sign-off read those inputs' shift hold at most 11.4 ps worse
  than the flow's final timing (``desc_in[284]`` at FF).

2.4 The worst path of each input group
---------------------------------------

A script times the worst hold path at FF and the worst setup path at SS of
each input group in a sign-off-like session and splits the clock terms: the
reference register's and the capture register's arrivals, their nominal
difference (the session timed again with every derate at 1.0) and the part
that the 0.95 and 1.05 derates add (the reference pin takes no reconvergence
credit). The rows agree to 0.1 ps with sign-off's own worst paths. In ps,
release 1.2 against the candidate (section 8); the need is the data path
delay that the hold check asks.

========== ======== =============== ===================== ===================== ====================
Group      Check    Term            Release 1.2           Candidate             Largest term of
                                                                                the hold need
========== ======== =============== ===================== ===================== ====================
desc_in    hold FF  capture - ref.  +57.8 (32.5 + 25.3)   +60.4 (34.6 + 25.7)   nominal difference:
           func     need, slack     50.9, +53.9, 1 cell   53.5, +36.6, 0 cells  first stage on a
           hold FF  capture - ref.  +76.6 (42.2 + 34.4)   +76.1 (43.0 + 33.1)   late branch
           shift    need, slack     69.8, +35.0, 1 cell   69.3, +20.8, 0 cells
           setup SS slack, cells    +3.3, 6 (329 ps)      +43.9, 3 (162 ps)
egress     hold FF  reference       the clock edge        u_clusterN/port_clk   capture latency
           func     need, slack     20.2, +13.4           -5.3, +18.5           (before); none
           setup SS slack           +104.1 from the edge  +67.1 from the pin    (after)
mcr_*      hold FF  capture - ref.  +23.6 (11.6 + 12.0)   +23.9 (9.5 + 14.4)    OCV
           func     need, slack     14.9, +30.2           16.7, +6.9
           setup SS slack           +68.9                 +123.7
sched_*    hold FF  capture - ref.  +64.9 (31.1 + 33.9)   +69.7 (36.9 + 32.8)   OCV and nominal
           shift    need, slack     56.8, +31.0           66.0, +22.1           difference alike
           setup SS slack           +100.0                +111.4
apb_*      hold FF  need, slack     5.0, +53.1            5.8, +51.9            uncertainty, then
           func                                                                 OCV
========== ======== =============== ===================== ===================== ====================

In shift every group counts from one scan_clk register near 300 ps at FF, so
the derate adds 29 to 34 ps to every group's clock terms. The descriptor and
schedule inputs carry the only large hold needs, because their first stages
sit 29 to 43 ps (nominal) behind the register at the mean. The egress input
now counts its budgets from the partition's port_clk pin: its setup at SS,
104.1 ps when counted from the clock's edge, reads 67.1 ps from the pin.

2.5 The ten ports with the most hold delay
-------------------------------------------

A second script adds, for every chain of hold cells whose worst path at FF
starts or ends at a top port or a partition pin, the chain's cell delays to
that port (the worst of the two modes; a chain between two such pins counts
for both). Its totals equal the project's hold-buffer counts, and two rows
were checked by hand against the timer's path reports. Delay is the hold
cells' own delay at FF; slack is the port's worst hold slack at FF in sign-off's
session, functional and shift.

==== ================ ========== ===== ================= ================ ========== ===== =================
Rank Release 1.2      Delay (ps) Cells Slack func, shift Candidate        Delay (ps) Cells Slack func, shift
==== ================ ========== ===== ================= ================ ========== ===== =================
1    apb_rdata[23]    151.5      6     177.2, 144.9      apb_rdata[25]    116.3      5     134.5, 109.6
2    apb_rdata[21]    151.1      6     176.0, 143.8      apb_rdata[21]    113.5      5     138.1, 113.2
3    apb_rdata[20]    142.2      6     171.9, 139.6      apb_rdata[23]    113.0      5     130.6, 105.7
4    apb_rdata[28]    141.8      6     171.2, 138.9      apb_rdata[26]    113.0      5     138.5, 113.6
5    apb_rdata[24]    139.8      6     168.1, 135.9      apb_rdata[28]    110.5      5     131.4, 106.5
6    apb_rdata[22]    139.7      6     169.9, 137.6      apb_rdata[27]    110.5      5     135.2, 110.3
7    desc_in[9]       124.3      5     117.1, 98.3       desc_in[26]      107.8      4     98.7, 82.9
8    desc_in[20]      122.3      4     125.1, 106.2      apb_rdata[30]    102.9      4     135.0, 110.1
9    desc_in[22]      122.3      5     119.5, 100.6      apb_rdata[19]    101.9      4     132.1, 107.2
10   desc_in[16]      122.0      6     131.6, 112.8      desc_in[5]       101.5      4     95.4, 79.6
==== ================ ========== ===== ================= ================ ========== ===== =================

On port and partition-pin paths: release 1.1 1,890 cells (155.8 um2),
release 1.2 2,271 cells (179.6 um2), candidate 1,259 cells (95.0 um2). The
project's hold-buffer check gives the port share of the top's cell area as
2.19%, 2.51% and 1.41%; it gives each chain one cause, macro and scan first.

The descriptor inputs left the table's head, but its rows show what remains:
every port in it keeps 80 to 139 ps of hold slack at FF, so its cells were
sized by a view other than sign-off's. The APB read data outputs carry four
to six cells in both layouts. On T7 the flow's own final timing read
``apb_rdata[30]`` at +70.1 ps of shift hold at FF; one of its five cells came
at the tree stage's repair and four in later stages. Which scene asked for
them was not traced.

2.6 Setup at SS
---------------

The top's worst setup at SS rose from +3.3 ps (release 1.2) to +43.9 ps on
the candidate, against release 1.1's +51.4 ps, so that target is missed.
The attempts, each on its own cause: estimates from the extraction rules (T2,
+26.3 ps, then limited by a scan input in the functional mode), a 50 ps setup
margin in every repair stage (T4, +37.9 ps), hold repair that keeps that
margin (T5, +46.3 ps) and port budgets chosen on the stage's wires (T6, best
figure +46.5 ps). T7 to T11 were placed again for the egress constraint and
ended at +37.3 to +43.9 ps.

What limits it is the same path kind as before. On the candidate,
``desc_in[68]`` to its first stage may take 438.7 ps at SS (1,000 ps less
the 440 ps budget, 30 ps of uncertainty, 32.5 ps of setup time and 58.8 ps by
which the capture register's early clock trails the reference's late one) and
takes 394.7 ps, of which 162.2 ps are three hold cells added by the repair on
the global routes. Sign-off reads that path's hold at +116.8 ps in the
functional mode and +101.0 ps in shift at FF, so about 90 ps at FF of those
cells are not needed. The flow's global-route view of this path was not
traced. The flow's own final timing reads the core_clk paths at +52.2 ps,
above its 50 ps margin, and sign-off 8.3 ps lower.

3 Clock-path transition
=======================

Release 1.2's worst clock pin was the core clock mux's scan input,
``u_core_clock_mux.u_nand_scan/A``, at 98.8 ps against its 100 ps limit
(scan_clk, shift, SS). The scan clock enters at the west edge and reaches the
mux, at x = 231 um beside the core tree's root, through three clock buffers
that the tree stage puts on the scan trunk. Neither the port's drive (it
drives the first trunk buffer 3 um away) nor the mux's place set the slew:
the last span, from ``scan_clk_trunk_5`` at x = 153.7 um to the mux's
NAND2x1 input, was 79 um long, and the trunk's nets were data nets, which the
router took across M5, M6 and M7 with a jog and a via every few microns.
The trunk's nets are now clock nets, routed on the clock layers without
those jogs, and no span exceeds 60 um.

The second group of slow pins were the SRAM clock pins (section 4.2): the
tree stage hung each SRAM's buffer beside a far tree net's driver, so that
the buffer drove an unrepeated wire of up to 145 um into a 25 fF pin. On the
tree stage's estimates those pins read up to 315.9 ps, and only the repair
stages brought them under the limit (97.2 ps after routing).

The project's clock slew check, run on the tree stage's database with the
stage's placement estimates and on the final layout with extracted
parasitics, at SS, TT and FF in both modes, gave these worst pins (limits
80 ps in the partition, 100 ps at the top):

============================ ==================================== ===================================
Layout                       After the tree stage                 After the repair stages
============================ ==================================== ===================================
Top, release 1.2             315.9 ps, u_return_sram3 rclk, func  98.8 ps, core mux scan input, shift
Top, candidate (T11)         83.3 ps, u_return_sram6 wclk buffer  82.7 ps, clkbuf_10_4__f_ input, func
Partition (unchanged)        58.8 ps, clkbuf_0__05030_/A, func    54.9 ps, clkbuf_0__05030_/A, func
============================ ==================================== ===================================

Both levels keep at least 10% margin to their limits at every corner in both
modes, and the top's tree stage meets it before any repair.

4 The tree stage
================

4.1 The skew fall of release 1.2
--------------------------------

The clock_tree check's skew at SS fell from 84.1 ps (release 1.1) to 49.2 ps
(release 1.2). Its arrivals were rebuilt in the router's shell from both
releases' final netlists and SPEF, flat, and matched the check exactly.

* 24.3 ps of the fall is one branch of release 1.1: the seven registers
  behind the clock gate of ``u_alloc.g_block[61]`` arrived at 480.5 ps, the
  next register at 456.3 ps. That gate's net was routed 224.7 um for a
  104.9 um bounding box, 166 um of it on M7, and its leaf stage took 85.6 ps
  against 20 to 35 ps elsewhere. In release 1.2 those registers stand about
  165 um away, beside their gate, on a 54.3 um net, and arrive mid-pack.
* 10.6 ps is a general shift: the top's ungated registers arrive 27.9 ps
  earlier (about one buffer fewer on each path, 11.1 against 13.0 on
  average) and the earliest partition register 17.3 ps earlier. The tree as
  built already differs: depth 8 to 15 against 9 to 17, 1,251 tree buffers
  against 1,354.
* Neither the sink slew setting nor the repair of clock nets over the new
  limit caused it: both trees aim the leaves at 33.1 ps, and the only tree
  buffers that release 1.2 gained after the tree stage were eight that
  drive single SRAM clock pins, which the check does not count.
* The difference lies in the placement: the top's registers moved by a
  median of 52.9 um between the releases, the partitions not at all. Which
  input moved them (the smaller partition's views, the clock-path limit in
  the constraints that timing-driven placement reads, or the flow's own
  variation) was not settled, since that needs one change at a time.

4.2 The SRAM clock pins
-----------------------

In release 1.2 the tree stage hung each SRAM clock pin's buffer on a tree
net whose driver lay within 160 um, beside that driver when it lay more than
60 um away, and trimmed an early lead with clock buffers of about 25 ps. It
judged the lead at SS. The leads came out from -9.3 to 51.9 ps at SS: a lead
beyond the target could only be cut in 25 ps steps, and no net within 160 um
gave the far pins enough. 21 of the 36 pins led by less than 25 ps, so
their inputs took hold delay, 3.51% of the cell area, the largest cause of
the top's hold buffers.

The plan's 40 ps answer the SRAM's 50 ps hold at the fast corner. The tree
stage now judges the lead there. Each pin's buffer stands beside the pin and
is fed from an earlier tree net through one repeater for each 60 um of wire,
the first beside that net's driver; when the best of the ranked nets falls
short, the nets above it are tried. Delay cells of about 10 ps ahead of the
pin's buffer, then a smaller pin buffer, trim the lead. A net driven by a
gate, such as a clock mux's output, takes no branch (T1 and T2 failed the
clock slew check there). The mc_clk tree is small, so its registers arrived
too soon after its first buffer for the write clocks of six return SRAMs to
lead at all (-8 to 24 ps); three delay stages below that buffer make room.

On the candidate the 36 leads lie between 34.8 and 41.1 ps at FF, but for the
write clock of return SRAM 0 (20.4 ps), the farthest from the mc_clk tree's
root, where the first repeater stands beside the root's buffer. The
trimming steps set the spread: a delay cell moves the lead by about 10 ps and
a pin buffer size by 2 to 4 ps. The macro share of the hold buffers fell from
3.51% to 1.47%.

4.3 Branches that load the tree
-------------------------------

With the repeaters spread evenly from the driver to the pin (T3 to T10),
each branch's first wire, up to 60 um, hung on the tapped net. Eighteen tree
nets at levels 5 to 10 carried one to four such wires, adding up to 69 um of
wire and 8.3 ps on the net itself and up to 3.7 ps in the stage below from the
slower edge. The registers below three to five tapped nets arrived 23 to
31 ps later than before, and the skew at SS rose to 70.5 ps on release 1.2's
placement (T6). With the first repeater beside the driver (T11) it fell back
to 50.2 ps.

4.4 Skew, insertion and hold buffers
------------------------------------

From the project's own checks (skew and insertion over every core_clk
register of both levels, flat; hold buffers as shares of the top's cell
area):

=================================== ================= =================
Figure                              Release 1.2 (R19) Candidate (T11)
=================================== ================= =================
Skew, insertion at SS               49.2, 428.4 ps    50.2, 425.5 ps
Skew, insertion at FF               43.7, 273.6 ps    46.2, 273.4 ps
Hold buffers, all                   6.25%, 5,867      3.00%, 2,970
  macro pin                         3.51%             1.47%
  level or partition port           2.51%             1.41%
  scan                              0.02%             0.01%
  other                             0.21%             0.12%
=================================== ================= =================

The sign-off command's clocks check, which holds the registers on port paths
within its window around the mean arrival at every corner, passed on T1, T2,
T4 and T11 (16 of 16 items); its port_skew figure read 115.6 ps on release
1.2 and 88.1 ps on T11. Release 1.2's tree stage with repeaters (R16) failed
that window on three of four layouts; the changes here keep the register
tree as the tree builder makes it and add cells only on the SRAM branches,
below the mc_clk tree's first buffer and on the scan trunk, so the window is
the builder's, as in release 1.2. The same scripts made T12 in a working build and R21 from a clean
checkout (section 8 and run R21).

5 Static IR drop
================

The sign-off command's ir check read the top's static drop at 1.80% in
release 1.1 and 1.89% in release 1.2, while the top's power fell from 164.1
to 157.4 mW. Its own outputs of both runs (drop maps, currents by layer, the
power it gives each instance) and the two final DEFs were read; no solve was
run again.

Only VDD moved; VSS stayed at 1.61%, at return SRAM 6. In release 1.1 the
worst VDD node lay in the top row of return SRAMs (``u_return_sram2``,
x = 117.0 um, y = 221.3 um, 12.59 mV). Release 1.2 added a spot at the top end
of the 11.7 um channel between partitions 4 and 5, in the first rows above the
partitions' edge (x = 115.1 um, y = 137.4 um), where the drop rose from 6.7 to
13.26 mV and overtook the SRAM row, which read the same as before.

The grid, the 44 feed points on M9 and the partitions' supply pins are
identical in both layouts, so the rise is local current. In the rows at the
channel's top (x 104.5 to 116.2 um, y 134 to 140.5 um) the cells' power rose
from 0.384 to 0.635 mW: twelve core_clk leaf buffers stand there against four
(0.114 to 0.210 mW), with 29 first-stage descriptor registers against 13 and
42 slew buffers against 23. The same grid resistors there carry 1.4 to 1.5
times the current (via stacks to M3 1.02 to 1.50 mA, M5 to M6 links 1.01 to
1.42 mA). The lower partition power (4.70 to 3.77 mW each) lies far from that
spot and does not help it. What moved those cells is the new placement of
release 1.2's top, which was not traced further. Keeping busy cells off the
channel ends, or a denser grid there, would bring the worst node back to the
SRAM row's 1.80%; below that the grid over the return SRAMs would need more
metal. Neither was done in this run.

On the candidate the drop reads 2.43% (17.0 mV) on VDD, against the 2.5%
limit, and VSS 1.61% as before. The worst node is on the same rail at the
top of the channel between partitions 4 and 5, y = 137.43 um, now at its west
end (x = 106.2 um, under ``clkbuf_leaf_96`` and ``clkbuf_leaf_106``). That
rail feeds the two rows above the partitions' edge and reaches the grid
through one M2 to M5 via stack, at x = 110.46 um; the channel's M5 straps
start just above it. Grid, feed points and total power (157.38 against
157.48 mW) are unchanged, and the cells' power in the channel top moved
little (0.635 to 0.671 mW), but the clock leaves west of the feed now stand
at the rail's end, 4.24 um from it: their current times distance grew by a
third, which a one-dimensional model of the rail (25 ohm/um) turns into
17.1 mV against the 17.0 mV that sign-off reads. Running the channel's M5
straps down over that rail, or keeping clock leaves off its two rows, would
bring the worst node back to the return SRAMs' 12.6 mV (1.80%), by the same
model; neither was laid out. On the release layout (T14, run R21) the same
node reads 2.25% (15.7 mV).

6 The fetch unit's next sequence number
=======================================

The equivalence job of R17 on the fetch unit's next sequence number, formed
after the request register, ended without an answer. The property that the
argument rests on is now proved with SymbiYosys on a miter of release 1.1's
fetch unit (a renamed copy kept with the proof) and the current one, driven
by the same free inputs and reset (``make formal-fetch``, formal notes section
5): every output equal, the release's next sequence field always its sequence
field plus its count field, and every shared register equal. A bounded check
of 20 clock cycles, k-induction (depth 4) and property-directed reachability
all passed, in 42 s together with the broken units. Two broken units, one
adding 1 to the new unit's next sequence number and one loading the old
field from the wrong count, each gave a counterexample in all three checks
(``make formal-fetch-broken``). The proof assumes that both units start with
equal values in the registers they share, since the request slots have no
reset, and it compares the RTL, not the netlist.

7 Trial layouts
===============

Each trial was laid out at eight threads in a working build, on release
1.2's synthesis and partition, and from release 1.2's placement up to T6;
T7 onwards changed the top's constraints and so were placed again. Figures
come from the sign-off command's slack, clocks and electrical checks (setup
at SS and hold, worst over both modes and all corners) and from the
project's hold buffer and clock slew checks, unless a cell says otherwise.
A dash means not measured.

==== =============================================== ========= ========= ======== ============= =====================================
Run  Change over the run before                      Setup     Hold      Hold     Worst clock   Outcome and cause
                                                     (ps)      (ps)      buffers  pin (ps)
==== =============================================== ========= ========= ======== ============= =====================================
R19  release 1.2                                     +3.3      +11.8     6.25%    98.8          desc_in[16], six hold cells
T1   SRAM branches through repeaters, lead at SS;    +3.3      +3.1      5.62%    136.1         fails the clock slew check: four
     scan trunk as clock nets, 60 um spans                                                      SRAM branches tapped the mc_clk
                                                                                                mux's output, a NAND2x2
T2   repair on estimates from the extraction rules   +26.3     +5.9      3.89%    134.9         same clock fault; port share
                                                                                                1.91% to 0.93%; setup now a scan
                                                                                                input in the functional mode
T3   lead at FF; no branch on a gate's net           -         -         3.14%    82.6          write clocks of six return SRAMs
                                                                                                lead by -8 to 24 ps only
T4   three stages below mc_clk's first buffer;       +37.9     +2.4      3.10%    82.5          desc_in[100] keeps four hold
     setup margin 10 to 50 ps                                                                   cells, routed repair ends at
                                                                                                +25.7 ps in the flow's timing
T5   hold repair keeps the setup margin;             +46.3     +0.8      3.11%    82.6          routed repair reaches its margin;
     shift input allowance 25 to 15 ps                                                          hold +0.8 ps at mcr_data[204]
T6   port budgets chosen on the stage's wires        +46.5     +3.9      2.89%    82.5          flat timing passes (setup +15.8,
                                                                                                shift hold +7.5); skew 70.5 ps
T7   egress budgets all from the port_clk pin        +37.3     +2.7      3.47%    82.6          flat timing fails: mcr_credit
     (placed again)                                                                             shift hold -0.8 ps at FF
T8   mcr_credit held 65 ps longer in shift           -         -         -        -             hold repair refused the delay
                                                                                                (setup margin kept); routed
                                                                                                repair ended at -40.7 ps
T9   as T8, hold repair keeps 30 ps                  -         -         -        -             still -50 ps after the global-route
                                                                                                repair, stopped
T10  as T7, mc_clk shift lead 40 to 20 ps            -         -         3.27%    82.6          flat timing passes (shift hold
                                                                                                +9.1); skew 71.1 ps
T11  first SRAM repeater beside the tapped driver    +43.9     +4.3      3.00%    82.7          skew 50.2 ps; full sign-off fails
                                                                                                electrical: one data net 330.4 ps
                                                                                                against 320 ps
T12  repair on the global routes keeps 10% of each   -         -         2.99%    -             electrical fails on another net:
     slew limit                                                                                 325.7 ps, read 305.9 ps by the
                                                                                                flow after routing
T13  routed repair extracts with the cut layers'     -         -         -        -             no effect: the routed repair's
     resistance                                                                                 numbers and layout equal T12's;
                                                                                                taken out again
T14  20% of each slew limit kept on the global       +44.2     +4.4      3.05%    82.0          release layout: electrical and
     routes, 10% in the routed repair                                                           slack pass; skew 49.7 ps
==== =============================================== ========= ========= ======== ============= =====================================

T1 and T2 kept their layouts' clock faults, which the next trial removed.
T8 and T9 were not judged by sign-off: the repair on the global routes left
the credit output's hold at -62 and -50 ps in the flow's own timing, and T9
was stopped during routing. Why hold repair left that end was not traced;
with 30 ps of setup kept, the 15 ps or so at SS that flat timing asks would
have fitted in the output's 51 ps. Moving the mc_clk branch later in shift
(T10) gives the output that time without delay on its functional path.

8 Sign-off of the candidate
===========================

8.1 T11
-------

The sign-off command ran whole on T11, from its working build, with the
partition's release 1.2 run (byte-identical GDS and RTL) standing for the
levels check, with ``--record`` (41 min 10 s, eight jobs):

::

    SIGNOFF FAIL pbuf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna,
        rebuilt, faults, record
    fail slew/func/SS: 2 pins over; worst rebuffer19316/A 0.3304 ns (at most 0.32), rebuffer8296/Y 0.325 ns
        (at most 0.32)

One data net, from the INVx1 ``rebuffer8296`` 75 um down the channel between
partitions 4 and 5, read 330.4 ps at SS against the library's 320 ps, where
the flow's own final timing read 311.6 ps. Every other check passed,
among them slack, clocks, ir (2.43%), power (157.48 mW), gatesim (24 of 24)
and mutants (96.7%). The project's own checks on T11 all passed (15 result
lines).

8.2 T12 to T14
--------------

T12 keeps 10% of each slew limit in hand in the repair on the global routes.
Its electrical check failed on another net, a chain of inverters from the
placement stage, at 325.7 ps at SS, which the flow's final timing read at
305.9 ps: detailed routing had added to it after the global routes, and the
routed repair, reading 6.5% less than sign-off, saw nothing over the limit.
Sign-off's extraction gives each cut layer its resistance (17.2 ohm a via on
V1 to V3, down to 6.3 on V8 and V9), and T13 gave the routed repair's
extraction the same values; its repair read the same numbers as T12's and
made the same layout, so the router's extraction does not take them from
the database, and the change was taken out again. T14 keeps 20% of each slew
limit on the global routes and 10% in the routed repair.

The partial run on T14 read (``--only electrical,slack,placement,power,
routing``; it was stopped during the routing check, once the others had
passed, to free the machine for R21):

::

    PASS  placement    4 of 4 items passed, 40 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        42 of 42 items passed, 252 s
    PASS  power        13 of 13 items passed, 337 s

with setup +44.2 ps at SS and hold +4.4 ps (``mcr_data[402]`` at SS), and the
project's checks on T14: hold buffers 3.05% (macro 1.46%, port 1.44%), skew
49.7 ps and insertion 425.1 ps at SS, worst clock pin 82.0 ps, flat timing
+42.4 ps of setup and +7.7 ps of hold. ``runs/signoff.csv`` keeps T11's
figures, which T14's lie within 2% of (a slack within 2% of the period).

The whole sign-off of this layout is run R21, from a clean checkout of the
commit that records these figures.