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
is written by `make LEVEL=pbuf_top picture` from the final layout of the
release run R21. `doc/layout_cluster.png` is the partition's, whose layout
is unchanged since release 1.2.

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
fills 58.5% of its core at floorplan.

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

Open items and weaknesses, each with its reason:

- The derivative's routed wire length grew by 10% with the gated pool's
  clock structure (1.112 M um against 1.011 M um), and its first routes
  after the tree overflowed four times as much as in release 1.4. No limit
  binds, and the cause was not found (run R24 section 4).
- The derivative's SLVT share rose from 4.87% to 10.56%, under the 25%
  limit; its setup repair after a global route that read 124 ps worse took
  more SLVT cells, and the paths were not studied one by one.
- Column 7 of the derivative's pool leads its registers by 29 to 30 ps at
  FF after routing, against the plan's 40 ps, because extraction reads its
  318 um branch slower than the tree stage's estimate. Hold is met.
- The derivative's bank hold and the read side's alternation between two
  ready banks are reached only by the directed bench
  (`make notice-fill`, testbench notes section 6.7), which works on the
  return FIFO and pool units. The locked bench, whose runs sign-off's
  coverage counts, never fills a notice queue beyond 5 of its 18 places, so
  that branch stays the derivative's one uncovered branch there, and a
  mutant that opens one pool write gate in every cycle survives there
  (testbench notes section 6.6).
- The derivative's floorplan needs placement blockages at the north channel
  tops, which the base does not, and stands column 7 apart in the east strip
  (run R22 sections 3 and 4).

- The top's setup at SS, +44.2 ps, stays under release 1.1's +51.4 ps
  after four attempts (best +46.5 ps, run R20 section 2.6). Its worst paths
  are descriptor inputs; on the candidate layout of R20 the worst one
  carried three hold cells that sign-off did not need (+101 ps of shift hold
  at FF). Why the repair on the global routes added them was not traced.
- Port paths still carry hold cells sized by a view other than sign-off's:
  the APB read data outputs keep four or five cells each with over 100 ps of
  hold slack at FF (run R20 section 2.5). Not traced.
- The write clock of return SRAM 0 leads its registers by 20.4 ps at FF,
  against the plan's 40 ps: it is the farthest from the small mc_clk tree's
  root (run R20 section 4.2).
- The top's static IR drop has its worst node at the top of the channel
  between partitions 4 and 5, where clock leaves and descriptor registers
  gather (run R20 section 5). Traced, not changed.
- On the base top the workload's return-credit check fails with seeds 6
  and 8 in Verilator and 6 and 10 in the simulator, as in every release: at
  the full read rate a stretch of returns to one bank leaves cells waiting
  with their credits until the controller runs out (specification section
  15.4). No cell is lost, and the check stays in. The sign-off's bench runs
  seed 1, which passes. The derivative removes the cause and passes every
  seed.
- Mutants survive that no port check can catch, four in the partition and
  one in the top, each argued in [tb/README.rst](tb/README.rst) section 4.1.

The base's figures below come from run R21, the clean-checkout `make signoff` of
commit 140d910, which R23 and R25 reproduced byte for byte, and from the project's own checks (`make own-checks`) in the
same run. Figures that depend on the SRAMs rest on their typical-only model
and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +53.1 ps | +44.2 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.8 ps | +4.4 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 3.78% | 3.05% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 10.9 ps | 49.7 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 185.2 ps | 425.1 ps | yes |
| Clock-path transition (own check, every corner and mode) | 80 ps / 100 ps | 54.9 ps | 82.0 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +42.4 ps setup, +9.1 ps hold | +42.4 ps setup, +7.7 ps hold | yes |
| SLVT share of cells | <= 25% | 0.33% | 7.20% | yes |
| Outline (die area goal of the limits) | frozen at RTL freeze | die 90.72 x 60.48 um, core 88.56 x 58.32 um | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Partition utilization at floorplan (own check) | 58% +- 1 | 58.5% | | yes |
| Routing layers | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.30% | 2.25% | yes |
| Router violations, DRC, LVS | none | none | none | yes |
| Fetch latency without contention | <= 12 cycles | 11 cycles | | yes |
| One grant per cycle with share check | 1 per cycle | 64 grants in 64 cycles | | yes |
| Throughput, cells per 1,000 cycles (slot figure) | >= 1000 | 1000 | | yes |
| Cells after synthesis (estimate) | 22,000 / 17,640 | 16,077 | 30,253 | estimates corrected |
| Testbench, coverage (lines, branches) | pass | pass, 100%, 100% | pass, 99.7%, 99.8% | yes |
| Mutants caught | 85% | 90.0% | 96.7% | yes, survivors argued |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | 24 of 24 | yes |

Hold buffers by cause, as shares of each level's standard-cell area, from
the project's own check in the same run:

| Level | Crossing | Macro pin | Scan | Port | Other | Total | Limit |
|---|---|---|---|---|---|---|---|
| pbuf_cluster | 0.18% | 0.00% | 2.83% | 0.19% | 0.59% | 3.78% | 8% |
| pbuf_top | 0.00% | 1.46% | 0.01% | 1.44% | 0.14% | 3.05% | 10% |

The outlines were derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Two-port pool derivative

`pbuf_top_2p` is a second top level, with the module name, ports, clocks,
modes, budgets, outline, layers and limits of `pbuf_top`, that holds the
cell pool in 32 two-port 128x64 register files (43 macros in all) instead
of 16 single-port SRAMs (specification section 17). Its writer takes a cell
in every cycle from either bank, so the block's part of the return-credit
loop stays at 13 cycles at any order of banks, where the base's grows with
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
layout of run R24, which release 1.5's run R25 reproduced. Each column's two face-to-face pairs of register files
stand east of the column's return SRAM, and column 7 beyond the pointer
SRAMs (run R22).

The workload's credit check with seeds 1 to 12 reads as follows, from
`make credit-loop` on the RTL of release 1.5 (table by seed in
[tests/cases/credit_loop.rst](tests/cases/credit_loop.rst)). Stalls are the
controller's cycles without a credit in the measured window, and the loop is
the longest from a cell to its credit, in cycles.

| Figure, seeds 1 to 12 | Base, Verilator | Base, simulator | Derivative, Verilator | Derivative, simulator |
|---|---|---|---|---|
| Seeds passing the credit check | 10 (6, 8 fail) | 10 (6, 10 fail) | 12 | 12 |
| Stalls in the failing seeds | 10, 4 | 14, 15 | none | none |
| Longest credit loop | 26 to 54 | 26 to 58 | 13 | 13 |
| Largest notice queue (of 18 places) | | | 2 to 4 | 2 to 5 |

The derivative's figures come from run R25 (sign-off with the release bars
and the project's own checks), run R24 for the tree stage and the leads, and
the runs named in the table. Figures that
depend on the macros rest on their typical-only models and are estimates.

| Target | Limit | pbuf_top_2p | Met |
|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +42.8 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +6.9 ps | yes |
| Hold buffers, share of cell area (own check) | 10% | 1.51% (macro pin 0.21%, release 1.4 0.46%) | yes |
| core_clk skew, insertion (own check, SS) | 100 ps, 600 ps | 49.1 ps, 415.0 ps | yes |
| Clock-path transition (own check, every corner and mode) | 100 ps | 82.3 ps | yes |
| Same, with 10% margin, met by the tree stage | 90 ps | 83.7 ps at the tree stage | yes |
| Pool clock pins ahead of their registers at FF, gate included | about 40 ps | 29.1 to 41.8 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +34.5 ps setup, +8.1 ps hold | yes |
| SLVT share of cells | <= 25% | 10.56% | yes |
| Outline (die area goal) | 475.2 x 237.6 um | 475.2 x 237.6 um | yes |
| Channels between facing register files | <= 12 um | 11.84 um | yes |
| Routing layers | M7 | M7 | yes |
| Static IR drop, about 8 mW a register file at release 1.4 | 2.5% | 1.30% | yes |
| Router violations, DRC, LVS | none | none | yes |
| Cells after synthesis | 38,280 | 34,526 | yes |
| Throughput, cells per 1,000 cycles | >= 1000 | 1000 | yes |
| Credit check, seeds 1 to 12, both simulators | pass | pass | yes |
| Testbench, coverage (lines, branches) | pass, 90% | pass, 99.7%, 99.6% | yes |
| Mutants caught | 85% | 96.7% (29 of 30), 100% (20 of 20) | yes, survivor argued |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | yes |
| Pool files and gates at the workload (own check) | 40% of 176.6 mW | 29.1 mW, 16.5% | yes |
| Block power at the workload (own check) | 100 mW below 373.4 mW | 225.1 mW | yes |
| Scan shift, reset X simulation (own checks) | pass | 40 chains, 0 unknown | yes |

The table below gives the block's power at the sign-off workload by group,
release 1.4 against release 1.5, from the sign-off power runs' per-instance
figures (`make own-check-pool_power-pbuf_top_2p` prints it, run R24 section
7). The pool files' fixed figure is the 2.5 mW a file that the sign-off
configuration adds for the IR analysis, which no design change moves. The
return FIFO's nine files stay ungated, because a gate in their mc_clk write
branches would cost the lead that those branches need, for about 7 mW.

| Group | Release 1.4 (R23) | Release 1.5 (R25) |
|---|---|---|
| Pool files, instance power | 176.58 mW | 28.87 mW |
| Pool clock gates | | 0.21 mW |
| Pool files, fixed figure | 80.00 mW | 80.00 mW |
| Return files | 49.69 mW | 49.69 mW |
| Pointer SRAMs and partitions | 35.81 mW | 35.81 mW |
| Clock network without the gates | 10.10 mW | 7.62 mW |
| Rest | 21.26 mW | 22.87 mW |
| Block | 373.45 mW | 225.08 mW |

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
partition, and, before them, the proofs of the fetch unit, the derivative's
repeat-cell check, its bank hold and its gated pool, each with its broken
variants, and the directed notice-queue bench with its coverage check.
It took 22 min 23 s on this machine for commit 66e6c85, with an empty
home folder, while the release run's hand-off ran beside it; the gated
pool's proof takes about 6 minutes of that. Other targets:

| Target | Result |
|---|---|
| `make` | all three levels to GDS, the partition first, then both tops side by side |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per level in build/handoff, the derivative's as `pbuf_top_2p.*` |
| `make signoff` | everything from a clean checkout, then the sign-off command on all three levels (`SIGNOFF_ARGS=--release` for the release bars) and the project's own checks |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator |
| `make sim TB_DESIGN=pbuf_top_2p` | the same runs on the derivative |
| `make credit-loop` | the workload with seeds 1 to 12 on both tops in both simulators, and the credit table |
| `make notice-fill` | the directed notice-queue bench on the derivative's return FIFO and pool, in both simulators |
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
