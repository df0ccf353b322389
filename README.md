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
is written by `make LEVEL=pbuf_top picture` from the final layout of the R09
run, and `doc/layout_cluster.png` is the partition's.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit df782be, and no RTL has changed since. The
outlines in the table below stand from then on, and later changes go in as
ECOs. After the freeze the specification gained the order of test-mode entry
and exit (section 13.1), the bench follows it, and the throughput figure is
now counted per unblocked read slot (section 15.1), so that a read path that
loses no slot reads exactly 1,000.

The partition `pbuf_cluster` is signed off: the sign-off command gave
SIGNOFF PASS on it in full (run R11 in [runs/](runs/README.rst)). The top
`pbuf_top` is not signed off. Its last full run (R11) passed 27 checks with
every gate-level run passing; it failed only on a stale pending row for the
earlier gate-level miss, which was then removed, and its throughput goal is
open. With that row gone a run of the gate-level check alone passed 24 of
24, so the top stands at SIGNOFF OPEN, which no full run has yet read. No clean-checkout `make signoff` has been run on this commit.

Throughput is the one open target: 910 on the slot figure, so about 9% of
the unblocked read slots are lost, about 90% of them to the POP round trip.
A fourth attempt keeps each queue's next block in the cluster, so that the
POP leaves the read path. It was reviewed (design review, section 5) and its
pointer-pipeline model passes, and its RTL passed the twelve testbench runs
outside this design, but it is not in the design: its assertions were not
yet seen to fail, and both levels would need a new layout. What is open
stands in [signoff/pending](signoff/pending).

The mutant check passes on both levels under the sign-off command's bar, but
mutants survive that still need better tests: eight in the partition's run
(among them `cluster_reader.sv:182`, `cluster_egress.sv:83`,
`cluster_rank.sv:61`, `cluster_staging.sv:92` and `cluster_deficit.sv:101`)
and two in the top's (`pbuf_return.sv:320` and `cluster_op_queue.sv:40`), as
the R11 logs list them.

The hand-off (`make handoff`) was built on copies of the R09 layouts while
the layouts were rebuilt. It has not yet been built from a clean checkout,
and there is no release yet.

The figures below come from the sign-off runs R11 on the partition's layout
of commit c77fc5f (rebuilt unchanged since) and the top's layout of commit
2a4ee41, with the testbench of commit 57f33ee, and from the project's own
checks (`make own-checks`) on the same layouts. Figures that depend on the
SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Partition | Top | Met |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, both modes | >= 0 | +24.6 ps | +41.4 ps | yes |
| Hold at SS and FF, both modes | >= 0 | +8.2 ps | +11.7 ps | yes |
| Hold buffers, share of cell area (own check) | 8% / 10% | 2.65% | 9.42% | yes |
| core_clk skew (own check, SS) | 80 ps / 100 ps across levels | 14.2 ps | 45.9 ps | yes |
| core_clk insertion (own check, SS) | 350 ps / 600 ps from the root | 171 ps | 409.5 ps | yes |
| Flat timing across the hierarchy (own check) | >= 0 | +21.1 ps setup, +9.2 ps hold | +22.6 ps setup, +9.2 ps hold | yes |
| SLVT share of cells | <= 25% | 0.2% | 6.3% | yes |
| Outline (die area goal of the limits) | 3:2 at 58% / 2:1 | die 90.72 x 60.48 um, core 88.56 x 58.32 um | die 475.2 x 237.6 um, core 470.88 x 233.28 um | yes |
| Routing layers | M6 / M7 | M6 | M7 | yes |
| Static IR drop | 0.5% / 2.5% | 0.25% | 1.80% | yes |
| Router violations, DRC, LVS | none | none | none | yes |
| Fetch latency without contention | <= 12 cycles | 11 cycles | | yes |
| One grant per cycle with share check | 1 per cycle | 64 grants in 64 cycles | | yes |
| Throughput, cells per 1,000 cycles (slot figure) | >= 1000 | 910 | | no |
| Cells after synthesis (estimate) | 22,000 / 17,640 | 16,834 | 30,253 | estimates corrected |
| Testbench, coverage, mutants | pass | pass, 8 survivors listed | pass, 2 survivors listed | yes, survivors open |
| Gate-level simulation, 3 random starts and all ones | pass | 24 of 24 | 24 of 24 | yes |

Hold buffers by cause, as shares of each level's standard-cell area, from
the project's own check on the same layouts:

| Level | Crossing | Macro pin | Scan | Port | Other | Total | Limit |
|---|---|---|---|---|---|---|---|
| pbuf_cluster | 0.04% | 0.00% | 1.96% | 0.17% | 0.49% | 2.65% | 8% |
| pbuf_top | 0.00% | 3.13% | 3.79% | 2.31% | 0.19% | 9.42% | 10% |

The top's share rose from 8.8% (R09) once its egress input setup budget
counted from the partitions' port registers. Its egress input hold budget
still counts from the port clock, as the sign-off command judges it, and
that holds the port share at 2.3%.

The outlines are derived from the partition's synthesized area at 58% and
3:2, and from the top's contents at 2:1, and stand from the RTL freeze on.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the partition's flow through placement with its
floorplan and scan check, an equivalence proof of the placed partition
against the RTL, and the early sign-off of both levels. It took 17 min 48 s
on this machine for commit 84db8f0, with other runs beside it. Other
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
