# Sarzana-PBUF

Sarzana-PBUF is the read side of a router traffic manager's packet buffer,
one of 16 slices of a 6.4 Tb/s router, serving eight 50GbE egress ports. It
keeps the heads of 256 virtual output queues in an on-die pool of 512
64-byte cells, fetches cells from external memory ahead of their departure,
and sends them to eight MACs. Eight identical hardened cluster partitions
(`pbuf_cluster`) sit under a top level (`pbuf_top`) with 27 SRAM macros, in
ASAP7 at 1.0 GHz. A derivative top, `pbuf_top_2p`, holds the pool in 32
two-port register files, each clock pin gated at its port's enable, and
keeps the return-credit loop at full rate (section "Two-port pool
derivative" below).

![Top level placement](doc/layout_top.png)

The picture shows the top's placement without wiring: the eight partitions,
the 27 SRAMs and the standard cells, each in its own colour and labelled. It
is written by `make LEVEL=pbuf_top picture` from the final layout of run
R31. `doc/layout_cluster.png` is the partition's.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL was frozen at commit df782be. Two changes followed. The reader keeps
each queue's next block (commit 758756d, specification section 8), for the
throughput goal. Then the partition's area was taken back in its RTL,
because the utilization check reported 61.6% of the core at floorplan in the
frozen outline against 58% (commits bad8f4e and e86a1ae, run R17): the
deficit unit's counters and the reader's list lengths are loaded through
clock gates from shared update logic, and the fetch's next sequence number
is formed after the request register. The equivalence checker proved release
1.1's RTL equal to the netlist of the first two; the third, whose job there
ended without an answer, is proven equal to release 1.1's fetch unit with
SymbiYosys, by a bounded check, k-induction and property-directed
reachability (`make formal-fetch`, formal notes section 5). The partition
filled 58.5% of its core at floorplan then; release 1.7's fetch policy
brought it to 59.1%, above the project's check's 58% +- 1, and the fetch
rules of run R31 to 58.9%, within it.

Both levels carry a clock-path transition limit in both modes' constraints,
80 ps in the partition and 100 ps at the top (specification section 12.1),
which the project's clock slew check measures at every clock pin at SS, TT
and FF (run R16).

Release 1.3 takes the top's port inputs and clock network to their causes
(run R20), with the RTL, the bench and the partition unchanged:

- The repair stages after the trees take their wire estimates from the
  kit's extraction rules, make their parasitics before they read the port
  budgets, and keep a 50 ps setup margin, which hold repair keeps too. The
  platform's values had read the top's long clock wires up to 40% slower
  than extraction, so repair had padded port inputs with hold delay that
  sign-off did not need: the top's hold buffers fell from 6.25% to 3.05% of
  its cell area, and its setup at SS rose from +3.3 to +44.2 ps.
- Each SRAM clock pin is fed from an earlier tree net through repeaters,
  the first beside that net's driver, and leads its registers by about
  40 ps at the fast corner, where the SRAM's hold binds. The scan clock's
  trunk is routed as clock nets in spans of 60 um. The top's worst clock pin
  reads 83.3 ps after the tree stage and 82.0 ps after routing, against
  98.8 ps in release 1.2, and the macro share of the hold buffers fell from
  3.51% to 1.46%.
- The egress ports' budgets all count from the partition's port_clk pin;
  the input's setup budget had counted from the clock's edge, since the
  timer keeps the last reference pin given for a port.
- The mc_clk branch leads the core tree by 20 ps in shift, so that the
  memory controller's credit output meets flat timing's hold.
- The repair on the global routes keeps 20% of each slew limit in hand and
  the routed repair 10%, since sign-off's extraction reads long routed nets
  about 6% slower than the flow's.

Release 1.4 adds the derivative `pbuf_top_2p` beside the released
partition and top, which are unchanged: from a clean checkout of commit
239e6f9, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the
release bars on all three levels, and all 23 result lines of the project's
own checks passed (run R23). The partition and the base top came out
byte-identical to release 1.3. Nothing is listed as a miss.

Release 1.5 gates the derivative's 64 pool clock pins at their port
enables (specification section 17.12) and gives the gated branches a
macro-clock structure of their own, per pool column (run R24). The pool
files and their gates draw 29.1 mW at the workload against release 1.4's
176.6 mW, and the block 225.1 mW against 373.4 mW. Every clock-network pin
keeps the 10% margin from the tree stage on (83.7 ps at SS, 82.3 ps after
routing). The base and the partition are unchanged. From a clean checkout
of commit 66e6c85, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
with the release bars on all three levels, and all 24 result lines of the
project's own checks passed (run R25). Nothing is listed as a miss.

Release 1.6 mends five faults found at the top's ports of release 1.5,
and builds both tops' supply on M7 and below (run R26,
[runs/r26_port_repairs.rst](runs/r26_port_repairs.rst), design review
section 9):

- A listed pick that would fetch fewer than four cells waits while its
  first uncovered departure is 28 or more entries from the window head, and
  later picks wait behind it (specification section 6.2). One busy queue
  per cluster made one-to-three-cell blocks in the top's lists, two pointer
  operations per cell, and read at about 730 of 1,000 slots; such blocks are
  now whole and the figure is 1,000 (`make read-slots`). The window covers
  a fetch's departures by tag offset from its first tag, which keeps the
  partition at 58.3% of its frozen core against 59.5% without it.
- The return credit pulse is formed from the owed count with the cycle's
  credits, so the loop is 13 `mc_clk` cycles at aligned edges and 12 at
  other phases (14 and 13 in release 1.5, `make return-port`).
- The epoch's joint reset is formed from synchronized levels, a core reset
  that began inside it is not counted, and it loads the advance
  acknowledge with the request seen: joint resets end at epoch 1 in every
  order and overlap tried (`make return-port`, `make formal-reset-pulse`).
- The APB response words change only with a perform and the pclk side
  takes no answer while it sees the core in reset (`make
  formal-apb-response`).
- The design's assertions are disarmed while `test_mode` is high and armed
  again only after three edges in reset once it has fallen (`make
  scan-exit`).
- Both tops' grids end on their M7 straps, which are the supply pins, with
  the IR drop within the top's share (specification sections 1 and 14).
- The routed-repair stage gives each long routed clock wire whose load
  reads over 90 ps at the slow corner a repeater at the middle of its
  routed path. On the base top one allocator gate's tree wire ran about
  200 um around partition 7, and its far leaf read 163.8 ps against the
  100 ps limit; nine repeaters took the worst clock pin to 88.8 ps (run R26
  section 7).

Release 1.6 is commit e6e957c, signed off by the clean-checkout run R27
with the release bars on all three levels, with all 24 result lines of the
project's own checks passing and none listed as a miss (section "Release
1.6" below).

Release 1.7 mends three faults of the fetch policy found at the ports of
release 1.6, all three levels laid out again (run R28,
[runs/r28_fetch_policy.rst](runs/r28_fetch_policy.rst), design review
section 10, specification sections 6.2 and 15):

- While another cluster holds listed blocks, a listed pick short of a block
  waits at the window's tail, and 16 to 27 entries from the head leaves
  only with an allowance, two at most, one earned per eight departures. A
  cluster alone never waits for a listed block. With two to six queues in
  turn on every cluster and the controller at 20 to 40 cycles, every open
  slot is read (release 1.6: 778 with two queues, 840 with three, 970 with
  four), on both tops and at 16 queues (`make read-turns`). The partition
  reports whether it lists blocks (`lists_held`) and the pointer unit tells
  each cluster whether another does (`lists_elsewhere`).
- Above half the share a queue that holds no block takes one cell unless
  its latest entry followed one of its own, so sixteen queues in turn read
  every slot (release 1.6: 756 to 897, and 594 for single cells of sixteen
  queues at 90 cycles).
- Below three quarters of the share a listed pick takes every cell that
  `more` shows. A cluster alone requests every cell within 10 cycles of its
  entry with `more` = 3 (release 1.6: 38); with `more` = 0 a request is later
  only while the share is at its limit (release 1.6: 39 cycles with the
  share free).
- The base top's descriptor stages hold their lower and upper 160 bits in
  the lower and upper half of the north partitions' height, so that the
  stage to stage wires share the channel between the rows and the band
  above them (run R28 section 5).

The new layout needs no earlier ECO script or metal patch; the routed-repair
stage's clock wire repeaters are part of the flow.

Release 1.7 is commit 17b132a, signed off by the clean-checkout run R29
with the release bars on all three levels; the project's own checks pass
but for the partition's utilization, a listed miss (section "Release 1.7"
below).

After release 1.7 the fetch policy mends two further causes of lost read
slots found at the tops' ports, and all three levels are laid out again
(run R31, [runs/r31_queues_in_turn.rst](runs/r31_queues_in_turn.rst),
design review section 11, specification sections 6.2, 8 and 15):

- Above half the share a pick outside a run takes one cell, or at most two
  when it is listed (release 1.7: one cell only for a queue without a
  place). With five to fourteen queues strictly in turn on every cluster
  each queue holds its next departure's block, and the exact deficit had
  made blocks span departures 7 to 14 entries apart, held until the last was
  read, so requests left in bursts and cells queued at the controller.
  Every open slot is now read at 20 to 40 and at 60 cycles, on both tops,
  at 16 queues and with the controller in request order (release 1.7: 970
  to 999; `make read-turns`).
- While another cluster lists, a run's pick whose grant would be the next
  block waits at the window's tail while it covers one departure, so the
  next block covers two when the run goes on. A listed block right behind
  a one-cell next block had about 8 cycles for its POP answer and lost a
  slot when the pointer unit was busy: runs of one queue over all queues
  and three queues in turn now read every open slot (release 1.7: 1 to 4
  missed of about 14,000, and 1 of 3,374). The locked workload reads 1,000
  on both tops; a first form of this mend, whole blocks in a run, read it at
  555 and was replaced (run R31 section 3).
- The read slot runs fail on any open slot without a read, which the
  figure's rounding had hidden.
- The base top's flow keeps each port mux's scan net as built with the
  balanced shift branch: repair had buffered one and moved a partition's
  port_clk pin out of its window.

The partition's floorplan utilization reads 58.9% on this layout, within
the 58% +- 1 that release 1.7 missed at 59.1% (own check).

Two locked checks are not met on this layout, each listed in `tb/pending`:

- The partition's mutant check catches 24 of 30 mutants with the locked
  bench, against a bar of 26 (release 1.7: 26): two survivors change only
  fetch sizes and waits, which the locked bench does not judge, and one
  that release 1.7's draw caught now passes its runs. The project's read
  slot runs fail on all three (testbench notes section 8.3), but only the
  locked bench counts at a release.
- On the derivative the locked run `corereset2` fails its own stimulus
  check in Verilator: it wants at least one cell of an old epoch dropped
  after its first pair of core resets, and with the new fetch rules one old
  cell was still out at the second release and came back while the return
  FIFO's sides did not yet see each other alive, so it was lost uncounted,
  as specification section 10.2 specifies (probe of that run; no data,
  credit or order check failed). The project's simulator gives 3 drops
  there, and the base passes in both. The derivative's coverage, mutant and
  netlist runs need every locked run to pass, so they are not judged on
  this layout.

So no release was cut, and release 1.7 stays the latest. Run R31's
sign-off (`make signoff SIGNOFF_ARGS=--record` on a working build of commit
c68a7b3, whose design, constraints and flow are those of 2637d8d and of the
head) gave:

    SIGNOFF OPEN pbuf_cluster (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pbuf_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pbuf_top_2p (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    own-checks: 24 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

The derivative's line is of its second sign-off on the same build, after
its open rows were added (the first read `SIGNOFF FAIL` for the same run
`corereset2`). `make own-checks` first gave 23 passes and one failure: the
pool power check could not read the derivative's power run, which that
second sign-off was writing; run again afterwards, it passed. The base
top's only open item is the partition's verdict. The gated pool
proof's tasks have 900 s each since commit fa0ce44 (formal notes section
8.4).

Open items and weaknesses, each with its reason:

- The partition's mutant check is open (above): 24 of 30 caught by the
  locked bench, 15 of 20 control mutants. Survivors 1, 14 and 28 fail the
  read slot runs, 23, 100, 101 and 108 fail directed benches as before, 19
  and 29 are argued in testbench notes section 4.1, 109 failed a read slot
  run in run R28's draw, and 95 (a run flag after reset) is argued in
  section 8.3 without a bench.
- With six and seven queues in turn the pointer pipeline is busy in 94% and
  99% of the cycles, and with seven its operation queue was full in 30 of
  4,000 (specification section 15.2): above half the share most blocks
  hold one or two cells. Every slot is read there at 20 to 40 and 60
  cycles, but the margin is small.
- At a controller latency of 90 cycles five, six, seven and nine queues in
  turn read 985 to 995 on the base top; on the derivative seven queues read
  997.6 and five and six miss one slot each (specification section 15.5).
  The integration notes ask for 60 cycles in those mixes.
- The derivative's locked run `corereset2` fails its stimulus check in
  Verilator (above), so its coverage, mutants and netlist runs are not
  judged on this layout. The base's pass: coverage 99.7% of lines and 99.8%
  of branches, 29 of 30 mutants, 24 of 24 netlist runs.
- On the base top the workload's return credit check fails in the
  simulator with seed 10: the controller was out of credits in 1 cycle
  (`make credit-loop`; the other 23 base runs pass). The base's return path
  has no margin for an unbalanced return order at full rate (specification
  section 15.4), which the derivative removes; release 1.7's RTL passed all
  24. Not mended.
- With one busy queue per cluster and `more` = 0, a controller at 200
  cycles gives 999 in `make read-slots-all` (random packet lengths), a listed
  miss that stays there; strict turns of one queue read 1,000 up to 200
  cycles. The bench's controller latency is the earliest return: its port
  sends one cell a cycle, so a cell can leave later than that.
- A cluster alone whose queue shows one cell per entry (`more` = 0) at full
  rate can meet the 12-cycle fetch budget only with a block per departure,
  32 blocks for the window against a share of 16, so the share paces its
  requests: up to 44 cycles with one queue and 76 with two (release 1.7:
  52, since two queues in turn now take a cell per departure above half
  the share), each with the share at its limit in between, which
  specification section 15.3 counts as contention. While other clusters list blocks, a listed pick's wait is
  contention too. The locked latency run, without contention, measures
  11 cycles.
- The fetch unit's proof against release 1.1 compares the units only in
  steps in which the pick is not listed, the single-cell rule does not
  decide at a deficit above one and no run's pick waits. The waits, the
  hold, the allowances and the single-cell and two-cell counts are judged
  by the read slot bench's monitor and the fetch protocol model, which
  chooses contention and allowances freely, cannot tell these counts from
  the exact one at its size, and has no runs.
- In the base top the control survivors in one cluster's fetch stage (the
  middle band never seen, an allowance never used, the hold's live flag)
  fail the read slot bench's monitor, and survivor 9 (the return path's
  last bank after reset) is argued in testbench notes section 4.1.
- The APB response proof passes to depth 160 only; its unbounded run did
  not end within an hour. It assumes a core reset of at least 7 `pclk`
  edges at a `pclk` two to three times slower than `core_clk`; at the real
  ratio of 10 the margin is argued in specification section 10.3, not
  proved.
- The read slot bench with the share lowered to 2 or 3 (two busy queues
  per cluster, controller at 200 cycles) does not drain within its 6,000
  cycles (figures 49 and 118). In a scratch copy of the bench with that
  limit at 100,000 cycles, on release 1.7's RTL, both runs drained with
  every departure delivered and checked at egress: share 2 in about 16,000
  cycles and share 3 in about 7,900. These shares pace the traffic that
  slowly but do not lock it; why the drain is slower than the measured rate
  was not traced. The probes are not make targets.
- The derivative's routed wire length (1.035 M um) is below release 1.5's
  1.112 M um but above release 1.4's 1.011 M um; the 1.5 growth was never
  traced.
- The derivative's SLVT share stays above the base's; its setup repair was
  not studied path by path.
- The derivative's bank hold and the read side's alternation between two
  ready banks are reached only by the directed bench
  (`make notice-fill`, testbench notes section 6.7). The locked bench never
  fills a notice queue beyond 5 of its 18 places, so that branch stays the
  derivative's one uncovered branch there, and a mutant that opens one pool
  write gate in every cycle survives there (testbench notes section 6.6).
- The derivative's floorplan needs placement blockages at the north channel
  tops, which the base does not, and stands column 7 apart in the east strip
  (run R22 sections 3 and 4).
- Column 7 of the derivative's pool led its registers by 29 to 30 ps at FF
  after routing in run R24, against the plan's 40 ps; the leads were not
  measured again on these layouts. Hold is met.
- The base top's setup at SS, +44.8 ps in run R31 (release 1.7 +41.0 ps),
  stays under release 1.1's +51.4 ps. A read of run R29's sign-off and flow
  reports (no new run) traced release 1.7's figure: the
  70 worst endpoints are egress outputs, whose budget counts from the
  partition's port_clk pin, so no skew enters, and 161 to 189 ps of their
  191 to 211 ps of top path are delay cells and hold buffers. The routed
  repair had padded 578 endpoints it judged narrow with 433 hold buffers,
  371 of them on egress ports, which took the flow's setup from +51.8 to
  +46.5 ps; the same endpoints keep +95 to +102 ps of hold at FF. Run R30's
  layout of the same top netlist added no hold buffers there and read
  +51.1 ps in the flow. The drop is repair variation on these outputs, not
  a cause in the RTL, floorplan or clocking; why the repair judged them
  narrow was not found.
- The base top's core_clk skew rose from 63.3 ps (release 1.5) to 73.4 ps
  with the clock wire repeaters of run R26, to 82.9 ps in run R28 and to
  87.4 ps in run R31, within the 100 ps limit. For run R28's layout the
  project's clock-tree report put the earliest sink in partition 7
  (342.4 ps at SS) and the latest at an
  allocator register of block 71 (425.3 ps), whose branch runs from that
  block's clock gate above partition 7 through a clock wire repeater into
  the channel between partitions 6 and 7; that repeater's input carries the
  top's worst clock slew (85.7 ps). Run R31's sinks and the rise were not
  traced.
- The derivative's hold read +2.7 ps at release 1.7's sign-off (release 1.6
  +11.6 ps; run R31 +8.1 ps), met with the 10 ps uncertainty included. It
  was the slow corner's func figure (+5.7 ps at FF). A read of run R29's
  reports traced it to memory-return inputs (`mcr_data` into the
  return FIFO's input register beside return SRAM 7), whose input budget
  counts from a reference register; 91 of the 512 such paths got no delay
  cell in that layout and hold the 20 worst endpoints, where run R30's
  layout gave 506 of them one. Layout variation in the routed hold repair,
  whose aim is 5 ps; not mended.
- The derivative's own equivalence job ends without an answer, as
  [tools/README.rst](tools/README.rst) section 5 records; it is not a
  project check, and sign-off's equivalence checks pass.
- Port paths carry hold cells sized by a view other than sign-off's (run
  R20 section 2.5), and the write clock of return SRAM 0 leads its
  registers by less than the plan's 40 ps (run R20 section 4.2). Not
  traced again on these layouts.
- Mutants survive in the base top that no port check can catch, argued in
  [tb/README.rst](tb/README.rst) section 4.1.

The base's figures below come from run R31's sign-off on the layout of
commit 2637d8d (not a release; release 1.7's are in run R29's record) and
from the project's own checks on the same build. Figures that depend on the SRAMs rest
on their typical-only model and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +69.0 ps | +44.8 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.3 ps | +11.8 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 3.11% | 3.00% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 20.6 ps | 87.4 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 183.0 ps | 451.5 ps | yes |
| Clock-path transition (own check, every corner and mode) | 80 ps / 100 ps | 62.9 ps | 81.7 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +63.5 ps setup, +8.4 ps hold | +53.5 ps setup, +8.4 ps hold | yes |
| SLVT share of cells | <= 25% | 0.58% | 8.94% | yes |
| Outline (die area goal of the limits) | frozen at RTL freeze | die 90.72 x 60.48 um, core 88.56 x 58.32 um | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Partition utilization at floorplan (own check) | 58% +- 1 | 58.9% | | yes |
| Routing layers, supply included | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.35% | 1.64% | yes |
| Router violations, DRC, LVS | none | none | none | yes |
| Fetch latency without contention | <= 12 cycles | 11 cycles (locked bench); 10 cycles for a cluster alone with `more` = 3 | | yes |
| One grant per cycle with share check | 1 per cycle | 64 grants in 64 cycles | | yes |
| Throughput, locked workload (slot figure) | >= 1000 | 1000 | | yes |
| Throughput, queues in turn per cluster (read slot benches, every open slot read) | >= 1000 | 1000 for any number of queues at 20 to 40 and 60 cycles; one queue up to 200 cycles, two up to 150, three 130, four 110, ten or more 90 | | yes |
| Throughput, runs of one queue over all queues (random workload in runs) | >= 1000 | 1000, every open slot read | | yes |
| Cells after synthesis (estimate) | 22,000 / 17,640 | 15,957 | 30,179 | estimates corrected |
| Testbench, coverage (lines, branches) | pass | pass, 100%, 100% | pass, 99.7%, 99.8% | yes |
| Mutants caught | 85% | 80% (24 of 30), 75% (15 of 20) | 96.7%, 85% | no in the partition, open (`tb/pending`); the top's survivors caught by directed benches or argued |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | 24 of 24 | yes |

Hold buffers by cause, as shares of each level's standard-cell area, from
the project's own check in the same run:

| Level | Crossing | Macro pin | Scan | Port | Other | Total | Limit |
|---|---|---|---|---|---|---|---|
| pbuf_cluster | 0.08% | 0.00% | 2.25% | 0.15% | 0.62% | 3.11% | 8% |
| pbuf_top | 0.00% | 1.56% | 0.01% | 1.34% | 0.09% | 3.00% | 10% |

The outlines were derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Two-port pool derivative

`pbuf_top_2p` is a second top level, with the module name, ports, clocks,
modes, budgets, outline, layers and limits of `pbuf_top`, that holds the
cell pool in 32 two-port 128x64 register files (43 macros in all) instead
of 16 single-port SRAMs (specification section 17). Its writer takes a cell
in every cycle from either bank, so the block's part of the return-credit
loop stays at 13 cycles at any order of banks (12 at most phases), where the base's grows with
each cell that waits for its bank's writer. Per-cluster notice queues keep
the partition's arrival contract of one notice in two cycles, and the return
check drops a copy of a cell right behind its accepted twin. Each of the
pool's 64 clock pins has a clock gate of its own, opened by its port's
enable, so a file is clocked only when it reads or writes (specification
section 17.12). The released
partition and the base's other units are reused unchanged, and the locked
testbench runs on it as it is, chosen by its design description
(`designs/pbuf_top_2p.json`).

![Two-port pool top placement](doc/layout_top_2p.png)

The picture is written by `make LEVEL=pbuf_top_2p picture` from the final
layout of run R26. Each column's two face-to-face pairs of register files
stand east of the column's return SRAM, and column 7 beyond the pointer
SRAMs (run R22).

The workload's credit check with seeds 1 to 12 reads as follows, from
`make credit-loop` on the RTL of run R31 (table by seed in
[tests/cases/credit_loop.rst](tests/cases/credit_loop.rst)). Stalls are the
controller's cycles without a credit in the measured window, and the loop is
the longest from a cell to its credit, in cycles.

| Figure, seeds 1 to 12 | Base, Verilator | Base, simulator | Derivative, Verilator | Derivative, simulator |
|---|---|---|---|---|
| Seeds passing the credit check | 12 | 11 (seed 10 fails) | 12 | 12 |
| Stalls in the failing seeds | none | 1 | none | none |
| Longest credit loop | 25 to 63 | 26 to 58 | 12 | 12 |
| Largest notice queue (of 18 places) | | | 2 to 3 | 2 to 4 |

The derivative's figures come from run R31 (sign-off and the project's own
checks on the layout of commit 2637d8d), run R24 for the pool clock leads
and the runs named in the table.
Figures that depend on the macros rest on their typical-only models and are
estimates.

| Target | Limit | pbuf_top_2p | Met |
|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +48.1 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.1 ps | yes |
| Hold buffers, share of cell area (own check) | 10% | 1.62% (macro pin 0.19%, port 1.36%) | yes |
| core_clk skew, insertion (own check, SS) | 100 ps, 600 ps | 35.3 ps, 407.4 ps | yes |
| Clock-path transition (own check, every corner and mode) | 100 ps | 81.7 ps | yes |
| Pool clock pins ahead of their registers at FF, gate included (run R24) | about 40 ps | 29.1 to 41.8 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +58.2 ps setup, +8.4 ps hold | yes |
| SLVT share of cells | <= 25% | 7.86% | yes |
| Outline (die area goal) | 475.2 x 237.6 um | 475.2 x 237.6 um | yes |
| Channels between facing register files (run R22) | <= 12 um | 11.84 um | yes |
| Routing layers, supply included | M7 | M7 | yes |
| Static IR drop | 2.5% | 1.06% | yes |
| Router violations, DRC, LVS | none | none | yes |
| Cells after synthesis | 38,280 | 34,544 | yes |
| Throughput, locked workload and read slot benches | >= 1000 | 1000, every open slot read at 20 to 40 cycles for any number of queues in turn and in runs | yes |
| Credit check, seeds 1 to 12, both simulators | pass | pass | yes |
| Testbench, coverage (lines, branches) | pass, 90% | 11 of 12 locked runs pass; `corereset2` fails its stimulus check, so coverage is not judged | no, open (`tb/pending`) |
| Mutants caught | 85% | not judged while `corereset2` fails | no, open (`tb/pending`) |
| Gate-level simulation, 3 random starts and all ones | pass | 22 of 24, `corereset2` on both netlists fails as in RTL | no, open (`tb/pending`) |
| Pool files and gates at the workload (own check) | 40% of 176.6 mW | 29.0 mW, 16.4% | yes |
| Block power at the workload (own check) | 100 mW below 373.4 mW | 226.5 mW | yes |
| Scan shift, reset X simulation (own checks) | pass | 40 chains, 0 unknown | yes |

The table below gives the block's power at the sign-off workload by group,
in releases 1.4, 1.5 and in run R26, from the sign-off power runs'
per-instance figures (`make own-check-pool_power-pbuf_top_2p` prints it, run
R24 section 7). The partitions' power rose with the fetch wait, from 3.77
to 3.90 mW each. The pool files' fixed figure is the 2.5 mW a file that the sign-off
configuration adds for the IR analysis, which no design change moves. The
return FIFO's nine files stay ungated, because a gate in their mc_clk write
branches would cost the lead that those branches need, for about 7 mW.

| Group | Release 1.4 (R23) | Release 1.5 (R25) | Run R26 |
|---|---|---|---|
| Pool files, instance power | 176.58 mW | 28.87 mW | 28.96 mW |
| Pool clock gates | | 0.21 mW | 0.21 mW |
| Pool files, fixed figure | 80.00 mW | 80.00 mW | 80.00 mW |
| Return files | 49.69 mW | 49.69 mW | 49.70 mW |
| Pointer SRAMs and partitions | 35.81 mW | 35.81 mW | 36.85 mW |
| Clock network without the gates | 10.10 mW | 7.62 mW | 7.49 mW |
| Rest | 21.26 mW | 22.87 mW | 21.90 mW |
| Block | 373.45 mW | 225.08 mW | 225.11 mW |

The repeat-cell check, the bank hold and the gated pool's equality with
release 1.4's pool are proved with SymbiYosys (`make formal-repeat`,
`make formal-notice-hold`, `make formal-pool-gating`, formal notes sections
6 to 8), each with broken variants that must fail. The directed bench
`make notice-fill` fills a notice queue to its hold and reaches the read
side's alternation between two ready banks in both simulators.

## Releases

A fresh clone carries no tags, so each release is named here by its commit.
`git tag release-1.3 COMMIT` sets a tag again. Each builds and signs off
from a clean checkout of its commit with `make signoff`.

| Release | Commit | Run | What it added |
|---|---|---|---|
| 1.0 | 2c8de48 | R13 | both levels signed off |
| 1.1 | 973f802 | R15 | scan order along the trees, top setup +51.4 ps |
| 1.2 | 90e1d19 | R19 | the partition's area recovery, clock-path limits |
| 1.3 | 140d910 | R21 | the top's port inputs and clock network at their causes |
| 1.4 | 239e6f9 | R23 | the two-port pool derivative `pbuf_top_2p` beside the unchanged base |
| 1.5 | 66e6c85 | R25 | the derivative's pool clocks gated at their port enables, 225.1 mW |
| 1.6 | e6e957c | R27 | the faults found at the ports of 1.5 mended, the tops' supply on M7, repeaters on long routed clock wires |
| 1.7 | 17b132a | R29 | fetch policy for queues in turn: waits only under contention, allowances, single cells for unheld queues |

## Release 1.7

Release 1.7 is commit 17b132a. Its design, constraints, scripts and
testbench are those of the release run R29 in
[runs/r29_release.rst](runs/r29_release.rst). Later commits change
documents, the gated pool proof's engines and time limit (formal notes
section 8.4), and the partition's reader and pin placement of run R30,
which commit c9320e1 took back; the design, constraints and flow at the
head equal release 1.7's. From a clean checkout, with build/ linked to an empty
folder, `make signoff SIGNOFF_ARGS=--release` laid out all three levels and
signed them off. All three final DEF are byte-identical to those of run
R28's record run, whose figures the record checks compared. The verdict
lines were:

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 23 result lines pass, 0 N/A, 1 fail, 1 of them listed misses

`make handoff` then wrote its 54 files in build/handoff (8 min 36 s). `make
ci` passed on commit 17b132a in 21 min 12 s with an empty home folder,
beside the release run.

## Release 1.6

Release 1.6 is commit e6e957c. Its design, constraints, scripts and
testbench are those of the release run R27 in
[runs/r27_release.rst](runs/r27_release.rst); later commits change
documents only. From a clean checkout, with build/ linked to an empty
folder, `make signoff SIGNOFF_ARGS=--release` laid out all three levels and
signed them off. The partition's and the derivative's DEF are
byte-identical to those of run R26, and the base top's to the trial of R26
section 7. The verdict lines were:

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 24 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

`make handoff` then wrote its 54 files in build/handoff (4 min 15 s; a first
call in the same checkout had been stopped part way). The make signoff of
this run was started once with `--release --record`,
which the sign-off command refused before any check; the same build, made
from empty by that call, was then signed off with `--release` alone. `make
ci` passed on commit e6e957c in 21 min 42 s with an empty home folder, while
the release run signed off the partition beside it.

## Release 1.5

Release 1.5 is commit 66e6c85. Its design, constraints, scripts and
testbench are those of the release run R25 in
[runs/r25_release.rst](runs/r25_release.rst); later commits change documents
only. From a clean checkout, `make signoff SIGNOFF_ARGS=--release`
(84 min 35 s) and `make handoff` (54 files in build/handoff, 6 min 28 s)
ran once. The partition's and the base top's netlists, DEF and GDS are
byte-identical to release 1.3's, and the derivative's DEF and GDS to the
gated layout of run R24 ([runs/r24_gated_pool.rst](runs/r24_gated_pool.rst)).
The verdict lines were:

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 24 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

The new own check, `pool_power`, holds the derivative's pool files and
their gates to 40% of release 1.4's power at the workload; they read 16.5%.
The derivative's own equivalence job still ends without an answer, as
[tools/README.rst](tools/README.rst) section 5 records, and is not a project
check.

## Release 1.4

Release 1.4 is commit 239e6f9. Its design, constraints, scripts and
testbench are those of the release run R23 in
[runs/r23_release.rst](runs/r23_release.rst); later commits change documents
only. From a clean checkout, `make signoff SIGNOFF_ARGS=--release`
(81 min 13 s) and `make handoff` (54 files in build/handoff, 5 min 19 s)
ran once. The partition's and the base
top's DEF and GDS are byte-identical to release 1.3's, and the derivative's
to the layout of run R22. The verdict lines were:

    SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pbuf_top_2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 23 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

## Release 1.3

Release 1.3 is commit 140d910. Its design, constraints, scripts and
testbench are those of the release run R21 in
[runs/r21_release.rst](runs/r21_release.rst); later commits change documents
only. From a clean checkout, `make signoff` (81 min 35 s) and
`make handoff` (36 files in build/handoff, 3 min 23 s) ran once, and `signoff run --release`
ran on each level in the same checkout, beside the later parts of
`make signoff`. The verdict lines were:

    make signoff:  SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make signoff:  SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release:     SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release:     SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks:    own-checks: 15 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

Against releases 1.2 (run R19) and 1.1 (run R15), at the top:

| Figure | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Setup at SS (sign-off) | +51.4 ps | +3.3 ps | +44.2 ps |
| Hold, worst corner (sign-off) | +8.0 ps | +11.8 ps | +4.4 ps |
| Hold buffers (own check) | 5.69% | 6.25% | 3.05% |
| of which macro pin, port | 3.27%, 2.19% | 3.51%, 2.51% | 1.46%, 1.44% |
| core_clk skew, insertion (SS) | 84.1 ps, 480.7 ps | 49.2 ps, 428.4 ps | 49.7 ps, 425.1 ps |
| Worst clock pin, limit 100 ps (own check) | not measured | 98.8 ps | 82.0 ps |
| Flat timing setup, hold | +27.6 ps, +9.2 ps | +6.7 ps, +8.7 ps | +42.4 ps, +7.7 ps |
| SLVT share | 7.0% | 7.23% | 7.20% |
| Static IR drop | 1.80% | 1.89% | 2.25% |
| Power at the workload | 164.1 mW | 157.4 mW | 157.4 mW |
| Standard-cell area | 7,743 um2 | 7,680 um2 | 7,354 um2 |
| Mutants caught | 96.7% | 96.7% | 96.7% |

Figures worse than in release 1.2, each at its cause (run R20):

- Hold, +11.8 to +4.4 ps: the repair no longer pads paths that sign-off
  does not need padded, and the routed repair ended at +2.7 ps of hold in
  its own timing, short of its 5 ps margin at ends where more delay would
  have cost the 50 ps setup margin. Sign-off's worst end is a memory-return
  input (`mcr_data[402]`, functional mode at SS).
- Skew, 49.2 to 49.7 ps: each SRAM branch hangs one buffer input on an
  upper tree net.
- Static IR drop, 1.89% to 2.25%: the clock leaves at the top of the channel
  between partitions 4 and 5 stand at the end of a rail that reaches the
  grid through one via stack (R20 section 5).
- Power, 157.38 to 157.43 mW: the clock network takes 7.37 mW against
  6.70 mW (the SRAM branches' repeaters and the mc_clk tree's stages), and
  the logic less.
- Flat timing hold, +8.7 to +7.7 ps: the top's repair margins as above.

The partition is unchanged from release 1.2: laid out again with this
release's scripts, its DEF, GDS, LEF and timing views came out byte-identical.


## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on all three levels, the partition's flow through
placement with its floorplan and scan check, an equivalence proof of the
placed partition against the RTL, the early sign-off of both tops and the
partition, and, before them, in three groups side by side, the proofs of
the fetch unit, the derivative's repeat-cell check, its bank hold, its gated
pool, the reset clears and the APB response words, each with its broken
variants, and the directed benches: notice queue fill with its coverage
check, return port (credit loop and joint resets), scan exit, read slots
with busy queues, read slots with queues in turn and a cluster alone, and
the staging discard, each with its broken target.
It took 15 min 13 s on this machine for commit ea10493, from a clean
checkout with an empty home folder, with the partition's function checks
on four cores (23 min 50 s for commit 5d430ae on two). Other targets:

| Target | Result |
|---|---|
| `make` | all three levels to GDS, the partition first, then both tops side by side |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per level in build/handoff, the derivative's as `pbuf_top_2p.*` |
| `make signoff` | everything from a clean checkout, then the sign-off command on all three levels (`SIGNOFF_ARGS=--release` for the release bars) and the project's own checks |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator |
| `make sim TB_DESIGN=pbuf_top_2p` | the same runs on the derivative |
| `make credit-loop` | the workload with seeds 1 to 12 on both tops in both simulators, and the credit table |
| `make notice-fill` | the directed notice-queue bench on the derivative's return FIFO and pool, in both simulators |
| `make read-slots`, `make read-slots-all` | the slot figure with busy queues at the top's ports, CI's runs or every run (the latter holds the listed miss) |
| `make read-turns` | the slot figure with two to sixteen queues in turn, runs of one queue over all queues, and a cluster alone under the fetch latency check (`tests/cases/read_turns.txt`) |
| `make staging-discard` | the staging buffer's discard of a cell across the end of a port reset |
| `make return-port` | the credit loop at six `mc_clk` phases and the joint resets, on both tops |
| `make scan-exit` | test mode entry in mid-traffic, shift and exit, on both tops, with the RTL's assertions judged |
| `make formal-reset-pulse`, `make formal-apb-response` | the proofs of the reset clears and of the APB response words (SymbiYosys), with `-broken` variants |
| `make formal-pool-gating` | the proof that the gated pool's outputs equal release 1.4's pool's |
| `make model` | the Murphi models (outside CI, needs rumur) |
| `make formal-fetch` | the fetch unit's next sequence number proven equal to release 1.1's (SymbiYosys) |
| `make formal-fetch-broken` | the same checks on two broken units, each of which must give a counterexample |
| `make formal-repeat`, `make formal-notice-hold` | the derivative's repeat-cell check and bank hold proven (SymbiYosys), with `-broken` variants that must fail |
| `make doc` | the documents rendered, which also checks them |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with their versions and the step that
each runs. OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SymbiYosys, ABC
and Z3, and rumur do the rest.
The ASAP7 kit is read in place from the flow's platform folder.
