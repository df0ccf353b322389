# Sarzana-PBUF

Sarzana-PBUF is the read side of a router traffic manager's packet buffer,
one of 16 slices of a 6.4 Tb/s router, serving eight 50GbE egress ports. It
keeps the heads of 256 virtual output queues in an on-die pool of 512
64-byte cells, fetches cells from external memory ahead of their departure,
and sends them to eight MACs. Eight identical hardened cluster partitions
(`pbuf_cluster`) sit under a top level (`pbuf_top`) with 27 SRAM macros, in
ASAP7 at 1.0 GHz.

![Routed top level](doc/layout_top.png)

The picture is the routed top with its eight partitions and 27 SRAMs,
written by `make LEVEL=pbuf_top picture`; `doc/layout_cluster.png` is the
partition.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit df782be. The outlines in the table below stand
from then on, and later changes go in as ECOs.

The partition `pbuf_cluster` is signed off: the sign-off command gave
SIGNOFF PASS on it in full (run R09 in [runs/](runs/README.rst)). The top `pbuf_top` is not signed off: its last full run (R09) passed 27 checks and failed gate-level simulation on one run from one random start, which a testbench change since did not cure, and its throughput goal stays open.
What is open stands in [signoff/pending](signoff/pending). The figures
below come from commit c77fc5f (layouts) and 36b06f0 (testbench), the sign-off runs R09 and the
project's own checks (`make own-checks`) on the same layouts. Figures that
depend on the SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +24.6 ps | +29.9 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.2 ps | +10.4 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 2.7% | 8.8% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 14.2 ps | 50.4 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 171 ps | 396 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +21.1 ps setup, +9.2 ps hold | -11.6 ps setup at SS | no |
| SLVT share of cells | <= 25% | 0.2% | 4.9% | yes |
| Outline | 3:2 at 58% / 2:1 | die 90.72 x 60.48 um, core 88.56 x 58.32 um, 57.8% at floorplan | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Routing layers | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.25% | 1.80% | yes |
| Router violations, DRC, LVS | none | none | none | yes |
| Fetch latency without contention | <= 12 cycles | 11 cycles | | yes |
| One grant per cycle with share check | 1 per cycle | 64 grants in 64 cycles | | yes |
| Throughput, cells per 1,000 cycles | >= 1000 | 958 | | no |
| Cells after synthesis (estimate) | 22,000 / 17,640 | 16,834 | 30,253 | estimates corrected |
| Testbench, coverage, mutants | pass | pass (12 runs, 34 s) | pass | yes |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | 23 of 24 (latency on the final netlist, seed 2) | no |

The outlines are derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants) on both levels, the partition's flow through placement with its
floorplan and scan check, an equivalence proof of the placed partition
against the RTL, and the early sign-off of both levels. Other targets:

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
