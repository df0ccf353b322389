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
release run R19, and `doc/layout_cluster.png` is the partition's.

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
is formed after the request register. Every register of the first change
keeps its next value, and the equivalence checker proved release 1.1's RTL
equal to its netlist. The partition now fills 58.5% of its core at floorplan,
and its power at the testbench's workload fell from 4.70 to 3.77 mW.

Both levels now carry a clock-path transition limit in both modes'
constraints, 80 ps in the partition and 100 ps at the top (specification
section 12.1), and the project's clock slew check measures it at every clock
pin of the final layouts at SS, TT and FF (run R16). The top's skew rise of
release 1.1 was traced to scan wiring in a channel between two partitions,
round which the router took a gated branch (run R16). Repeaters in the tree
stage met the limit but left the top outside the sign-off's port-register
window, so the top keeps release 1.1's tree stage, on which the repair meets
the limit and the skew reads 49.2 ps at SS (run R18).

Release 1.2 is signed off: from a clean checkout of commit 90e1d19,
`make signoff` gave SIGNOFF PASS on both levels and all 15 result lines of
the project's own checks passed (run R19). Nothing is listed as a miss.

Other weaknesses are open. The workload's return-credit check fails with
seeds 6 and 8 in Verilator and 6 and 10 in the simulator, on the RTL of
release 1.2 as on that of release 1.1: at the full read
rate a stretch of returns to one bank leaves cells waiting with their
credits until the controller runs out (specification section 15.4). No
cell is lost, and the check stays in. Mutants survive that no port check
can catch, four in the partition and one in the top, each argued in
[tb/README.rst](tb/README.rst) section 4.1.

The figures below come from run R19, the clean-checkout `make signoff` of
commit 90e1d19, and from the project's own checks (`make own-checks`) in the
same run. Figures that depend on the SRAMs rest on their typical-only model
and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +53.1 ps | +3.3 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.8 ps | +11.8 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 3.78% | 6.25% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 10.9 ps | 49.2 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 185.2 ps | 428.4 ps | yes |
| Clock-path transition (own check, every corner and mode) | 80 ps / 100 ps | 54.9 ps | 98.8 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +42.4 ps setup, +9.1 ps hold | +6.7 ps setup, +8.7 ps hold | yes |
| SLVT share of cells | <= 25% | 0.33% | 7.23% | yes |
| Outline (die area goal of the limits) | frozen at RTL freeze | die 90.72 x 60.48 um, core 88.56 x 58.32 um | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Partition utilization at floorplan (own check) | 58% +- 1 | 58.5% | | yes |
| Routing layers | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.30% | 1.89% | yes |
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
| pbuf_top | 0.00% | 3.51% | 0.02% | 2.51% | 0.21% | 6.25% | 10% |

The outlines were derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Release 1.2

Release 1.2 is commit 90e1d19 (tag `release-1.2`). Its design, constraints,
scripts and testbench are those of the release run R19 in
[runs/r19_release.rst](runs/r19_release.rst); later commits change documents
only. From a clean checkout, `make signoff` (68 min 25 s) and
`make handoff` (36 files in build/handoff, 2 min 47 s) ran once, and
`signoff run --release` ran on each level in the same checkout, beside the
later parts of `make signoff`. The verdict lines were:

    make signoff:  SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make signoff:  SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release:     SIGNOFF PASS pbuf_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release:     SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks:    own-checks: 15 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

The partition's and the top's final DEF and GDS are byte-identical to those
of the sign-off run R18, from which `runs/signoff.csv` was recorded.

Against release 1.1 (commit 973f802, run R15) the figures moved as follows.

| Figure | Release 1.1 partition | Release 1.2 partition | Release 1.1 top | Release 1.2 top |
|---|---|---|---|---|
| Utilization at floorplan | 61.6% | 58.5% | | |
| Setup at SS (sign-off) | +47.0 ps | +53.1 ps | +51.4 ps | +3.3 ps |
| Hold at FF (sign-off) | +8.4 ps | +8.8 ps | +8.0 ps | +11.8 ps |
| Hold buffers | 3.81% | 3.78% | 5.69% | 6.25% |
| core_clk skew, insertion (SS) | 9.4 ps, 176.5 ps | 10.9 ps, 185.2 ps | 84.1 ps, 480.7 ps | 49.2 ps, 428.4 ps |
| Flat timing setup, hold | +39.7 ps, +9.2 ps | +42.4 ps, +9.1 ps | +27.6 ps, +9.2 ps | +6.7 ps, +8.7 ps |
| SLVT share | 0.3% | 0.33% | 7.0% | 7.23% |
| Static IR drop | 0.28% | 0.30% | 1.80% | 1.89% |
| Power at the workload | 4.70 mW | 3.77 mW | 164.1 mW | 157.4 mW |
| Mutants caught | 86.7% | 90.0% | 96.7% | 96.7% |

Four top figures are worse than in release 1.1, each explained in run R18:
the setup and flat setup slack, the hold-buffer share and the IR drop.

Open items, each with its reason:

- The workload's return-credit check fails with seeds 6, 8 and 10: at the
  full read rate a stretch of returns to one bank holds credits until the
  controller runs out (specification section 15.4). The sign-off's bench
  runs seed 1, which passes.
- Mutant survivors that no port check can catch: four in the partition and
  one in the top, argued in the testbench notes, section 4.1.
- The top's tree stage with repeaters (run R16) is not in the design. The
  top meets its clock-path limit by 1.2 ps at the core clock mux's scan input
  in shift.
- The top's SRAM clock pins lead the registers that drive them by up to
  51.4 ps at SS in the clock-tree stage, against the plan's 40 ps, and their
  hold delay is the largest share of the top's hold buffers (3.51%).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the partition's flow through placement
with its floorplan and scan check, an equivalence proof of the placed
partition against the RTL, and the early sign-off of both levels. It took
10 min 47 s on this machine for commit 1dfd86c, with an empty home folder.
It now also runs the fetch unit's proofs against release 1.1 and their
broken variants, which took 42 s on their own and were not timed within the
whole command. Other targets:

| Target | Result |
|---|---|
| `make` | both levels to GDS, partition first |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per level in build/handoff |
| `make signoff` | everything from a clean checkout, then the sign-off command on both levels and the project's own checks |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the simulator or in Verilator |
| `make model` | the Murphi models (outside CI, needs rumur) |
| `make formal-fetch` | the fetch unit's next sequence number proven equal to release 1.1's (SymbiYosys) |
| `make formal-fetch-broken` | the same checks on two broken units, each of which must give a counterexample |
| `make doc` | the documents rendered, which also checks them |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with their versions and the step that
each runs. OpenROAD, OpenSTA, KLayout, Verilator, Yosys with SymbiYosys, ABC
and Z3, and rumur do the rest.
The ASAP7 kit is read in place from the flow's platform folder.
