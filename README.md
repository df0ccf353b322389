# Sarzana-PBUF

Sarzana-PBUF is the read side of a router traffic manager's packet buffer,
one of 16 slices of a 6.4 Tb/s router, serving eight 50GbE egress ports. It
keeps the heads of 256 virtual output queues in an on-die pool of 512
64-byte cells, fetches cells from external memory ahead of their departure,
and sends them to eight MACs. Eight identical hardened cluster partitions
(`pbuf_cluster`) sit under a top level (`pbuf_top`) with 27 SRAM macros, in
ASAP7 at 1.0 GHz.

![Top level placement](doc/layout_top.png)

The picture shows the top's placement without wiring: the eight partitions,
the 27 SRAMs and the standard cells, each in its own colour and labelled. It
is written by `make LEVEL=pbuf_top picture` from the final layout of the
release run R15, and `doc/layout_cluster.png` is the partition's (the same
in R13 and R15).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL was frozen at commit df782be. One change followed, for the
throughput goal alone: the reader keeps each queue's next block (commit
758756d, specification section 8), so that the POP round trip leaves the read
path. The outlines stand as frozen, and the partition's cells now fill 61.6%
of its core against the 58% at which it was sized. After the freeze the
specification also gained the order of test-mode entry and exit (section
13.1), and the throughput figure is counted per unblocked read slot (section
15.1), so that a read path that loses no slot reads exactly 1,000.

Both levels are signed off: from a clean checkout of commit 973f802,
`make signoff` gave SIGNOFF PASS on `pbuf_cluster` and on `pbuf_top` (run
R15 in [runs/](runs/README.rst)). One target that the sign-off command does
not judge is missed, and the project's own checks list it as a miss
([signoff/checks/misses](signoff/checks/misses)):

- The partition's utilization, 61.6% at floorplan against 58%, because the
  next-block change added 174 um2 of cells after the outline was frozen.
  Synthesis does not close the gap: built for area, at a looser clock or
  without kept registers, the partition's netlist moved by +0.3%, -0.2% and
  -0.4% of its 2,819 um2, where 4.8% would be needed (run R14, section 4).
  The outline could only grow against the limits' area goal, which holds the
  outline of the freeze.

The top's hold buffers, 10.12% of its cell area in R13, are 5.69% since its
scan chains are stitched again along its clock trees (run R14).

Other weaknesses are open. The workload's return-credit check fails with
seeds 6 and 8 in Verilator and 6 and 10 in the simulator: at the full read
rate a stretch of returns to one bank leaves cells waiting with their
credits until the controller runs out (specification section 15.4). No
cell is lost, and the check stays in. Mutants survive that no port check
can catch, five in the partition and one in the top, each argued in
[tb/README.rst](tb/README.rst) section 4.1.

The figures below come from run R15, the clean-checkout `make signoff` of
commit 973f802, and from the project's own checks (`make own-checks`) in the
same run. Figures that depend on the SRAMs rest on their typical-only model
and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +47.0 ps | +51.4 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.4 ps | +8.0 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 3.81% | 5.69% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 9.4 ps | 84.1 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 176.5 ps | 480.7 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +39.7 ps setup, +9.2 ps hold | +27.6 ps setup, +9.2 ps hold | yes |
| SLVT share of cells | <= 25% | 0.3% | 7.0% | yes |
| Outline (die area goal of the limits) | frozen at RTL freeze | die 90.72 x 60.48 um, core 88.56 x 58.32 um | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Partition utilization at floorplan (own check) | 58% | 61.6% | | no, listed |
| Routing layers | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.28% | 1.80% | yes |
| Router violations, DRC, LVS | none | none | none | yes |
| Fetch latency without contention | <= 12 cycles | 11 cycles | | yes |
| One grant per cycle with share check | 1 per cycle | 64 grants in 64 cycles | | yes |
| Throughput, cells per 1,000 cycles (slot figure) | >= 1000 | 1000 | | yes |
| Cells after synthesis (estimate) | 22,000 / 17,640 | 17,803 | 30,253 | estimates corrected |
| Testbench, coverage (lines, branches) | pass | pass, 100%, 100% | pass, 99.7%, 99.8% | yes |
| Mutants caught | 85% | 86.7% | 96.7% | yes, survivors argued |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | 24 of 24 | yes |

Hold buffers by cause, as shares of each level's standard-cell area, from
the project's own check in the same run:

| Level | Crossing | Macro pin | Scan | Port | Other | Total | Limit |
|---|---|---|---|---|---|---|---|
| pbuf_cluster | 0.20% | 0.00% | 2.91% | 0.11% | 0.59% | 3.81% | 8% |
| pbuf_top | 0.00% | 3.27% | 0.02% | 2.19% | 0.21% | 5.69% | 10% |

The top's chains had been stitched by location after placement, and nearly
a third of their hops joined flops on branches of the clock tree that part
near the root, where the early and late derates on the parted stretch made
the hop a hold path (3.61% of the cell area in R13). The top's clock-tree
stage now stitches them again in the order of a walk down each domain's
tree (specification section 13), and the scan share fell to 0.02% (run R14).
The skew rose from 63.9 to 84.1 ps at SS with it, on one gated branch whose
leaf buffer sees a slow edge. Run R16 traces that edge to the scan wiring
that the re-stitch put into the channel between two partitions, round which
the router took the gate's net, and sets the clock path transition limits
(specification section 12.1). The top laid out again with repeaters on such
branches and on the long SRAM clock wires (skew 54.5 ps at SS) is not yet
signed off, so the figures below remain those of release 1.1.

The outlines were derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Release 1.1

Release 1.1 is commit 973f802 (tag `release-1.1`). Its design, constraints,
scripts and testbench are those of the release run R15 in
[runs/r15_release.rst](runs/r15_release.rst); later commits change
documents only. Against release 1.0 (commit 2c8de48, tag `release-1.0`, run
R13) only the top's layout changed: its scan chains follow its clock trees,
and its hold buffers fell from 10.12% to 5.69% of its cell area. From a clean
checkout, `make signoff` (71 min 38 s) and `make handoff` (36 files in
build/handoff, 3 min 23 s) ran once, and then `signoff run --release` on
each level. The verdict lines were:

    make signoff:  SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make signoff:  SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release:     SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release:     SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks:    own-checks: 13 result lines pass, 1 fail, 1 of them listed misses

The figures are those of the table under Status. Open items, each with its
reason:

- Partition utilization, 61.6% at floorplan against 58%: the next-block
  change after the freeze added 174 um2 of cells, synthesis cannot take back
  the 4.8% that the target needs, and the outline stays as frozen, which the
  limits' area goal holds. The two requirements cannot both be met after
  that change.
- The workload's return-credit check fails with seeds 6, 8 and 10: at the
  full read rate a stretch of returns to one bank holds credits until the
  controller runs out (specification section 15.4). The sign-off's bench
  runs seed 1, which passes.
- Mutant survivors that no port check can catch: five in the partition and
  one in the top, argued in the testbench notes, section 4.1.
- The sign-off's bench runs took 41 s in the partition and 48 s in the top
  in R15, over the command's guide of 40 s.
- The top's SRAM clock pins lead the registers that drive them by -12.4 to
  +51.4 ps at SS in the clock-tree stage, against the plan's 40 ps, where no
  tree net early enough lies within reach; their hold delay is now the
  largest share of the top's hold buffers (3.27%).

The comparison of the top's views with flat timing (R10) was repeated on the
R15 layouts with the same result (run R15, section 4).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the partition's flow through placement with its
floorplan and scan check, an equivalence proof of the placed partition
against the RTL, and the early sign-off of both levels. It took 12 min 24 s
on this machine for commit 9ed7898, with an empty home folder. Other
targets:

| Target | Result |
|---|---|
| `make` | both levels to GDS, partition first |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per level in build/handoff |
| `make signoff` | everything from a clean checkout, then the sign-off command on both levels and the project's own checks |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator |
| `make model` | the Murphi models (outside CI, needs rumur) |
| `make doc` | the documents rendered, which also checks them |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with their versions and the step that
each runs. OpenROAD, OpenSTA, KLayout, Verilator, Yosys and rumur do the rest.
The ASAP7 kit is read in place from the flow's platform folder.
