.. ============================================================================
.. r10_top_views.rst : top timing views against flat timing
.. ============================================================================

==============================================
R10 Top timing views against flat timing
==============================================

The top had no LEF or Liberty in the hand-off. ``flow/scripts/views.tcl``
now writes them for either level, one corner a session, from the functional
constraints without their ``set_driving_cell`` lines. At the top the session
reads the partition's own view of the same corner. The views were made on
copies of the routed layouts of R09 (commit c77fc5f), with the scripts of
commit 5aaea8b. Each session took about 35 s at the top and 6 s in the
partition. The partition's rewritten views were identical to R09's.

The top's slow and fast views were then compared once with flat timing by
``flow/scripts/view_arcs.tcl``. One session reads the view in a shell with the
top's ports, and the other the flat netlist with every partition copy and its
SPEF. Both read the same constraints (ideal clocks at the ports, clocks
propagated, 2 fF loads, zero port delays, no uncertainty), so a port's slack
gives its arc. The flat session was run without derate and again with the
constraints' 5% on-chip variation (flat OCV). The table below gives the worst
bit of each group at SS, in ps, and the largest difference of any bit.

========= ========================== ====== ====== ================ ========== ================
Interface Arc                        View   Flat   View - flat      Flat OCV   View - flat OCV
========= ========================== ====== ====== ================ ========== ================
Egress    clock to output, latest    509.8  509.2  +2.0             534.7      -24.9
Egress    clock to output, earliest  371.7  371.7  +1.4             353.1      +24.6
Egress    setup (egress_ready)       450.2  410.8  +39.4            450.2      -0.1
Egress    hold (egress_ready)        -83.3  -109.6 +28.7            -83.4      +0.1
Fetch     clock to output, latest    781.7  780.9  +1.1             820.0      -38.3
Fetch     clock to output, earliest  566.5  566.9  -0.7             538.5      +35.8
Return    setup                      183.8  159.2  +24.6            183.8      0.0
Return    hold                       123.0  108.8  +18.7            123.0      0.0
Return    clock to output, latest    591.1  590.4  +0.7             619.9      -28.8
Return    clock to output, earliest  525.8  526.1  -0.3             499.8      +26.0
Schedule  setup                      57.2   25.1   +33.6            57.2       0.0
Schedule  hold                       303.1  281.3  +33.7            303.1      0.0
Schedule  clock to output, latest    674.7  674.5  +0.8             708.2      -33.5
Schedule  clock to output, earliest  569.9  569.9  -0.5             541.4      +31.7
========= ========================== ====== ====== ================ ========== ================

At FF the pattern is the same: clock-to-output within 1.0 ps of flat timing,
setup and hold within 0.1 ps of flat OCV, and 10 to 21 ps above plain flat.

The cause is the way the layout tool writes a view. Its setup and hold
checks keep the constraints' derate on the data and clock paths, so they
equal flat timing with on-chip variation. Its clock-to-output arcs are
written without derate and equal plain flat timing, so the parent's own
derate must be applied to them, as to any cell. The checks need no more
derate. Applying the parent's derate to them too makes each check about 5%
of its data and clock path more pessimistic (up to 39 ps at SS on
``egress_ready``). The clock-to-output arcs differ from flat timing by at
most 2 ps, which comes from the view's load and slew tables. The partitions
inside the top, read from their own views, add no visible difference at
``egress_ready``, which ends inside them.

The hand-off's constraints were also resolved to numbers, one copy for each
mode and corner, by ``flow/scripts/resolve_constraints.tcl``. The timer
counts an output's reference pin as a capturing clock, so a first try that
took the early arrival for every -min delay read 25.5 ps of difference on
``fetch_queue[2]`` in the partition and failed its check. With the launch
and capture sides taken apart, each copy matches the source's slack at
every port to 0.00 ps after each port's delay takes its clock reconvergence
credit, which reached 24.7 ps in the partition and 63.4 ps at the top (func,
SS). A copy with one delay changed by hand failed the check by 151.6 ps.

The hold-buffer reports of the hand-off come from the project's own check,
run again on the same copies: 2.65% of standard-cell area in the partition
and 8.78% at the top, as in R09.

Not run: ``make handoff`` from a clean checkout, since both levels were being
rebuilt. The rules were run on the copies with the layout stages held as
built, and the hand-off held all 36 files. The top's views need the top's
settings to name its asynchronous ports (the resets), which they do not yet.
The shift mode has no timing view at either level.
