.. ============================================================================
.. r30_frozen_pins.rst : partition utilization with the pins held in place
.. ============================================================================

=======================================================================
R30 Partition utilization with the pins held where release 1.7 has them
=======================================================================

1 Purpose
=========

Release 1.7's partition fills 59.1% of its frozen core at floorplan, against
the 58% +- 1 of the project's utilization check, a listed miss. Run R28
section 5 tried two mends. The reader's flags of queues without a place,
formed from its place registers instead of a register of their own (commit
5a4f3a3), removed 32 flops and gave 58.6%, but the pin placer, which places
for a trial placement of the netlist, moved 253 of the partition's 265 pins;
the base top then missed its shift window in partition 6. Keeping that net as
built (commit 25787e1) left 846 router violations. This run is a third
attempt: the same flags, with every signal pin held where release 1.7's
routed partition has it, so that the tops see the pins they were closed on.

2 Changes
=========

- ``flow/scripts/pin_positions.py`` writes one ``place_pin`` line for each
  signal pin of a DEF's PINS section (layer, centre and size) and stops on
  any pin that it cannot read. Its output ``flow/pbuf_cluster/pins.tcl`` came
  from the routed partition DEF of a clean-checkout build of commit 17b132a
  (run R29); its 265 lines matched the PINS section of the working build of
  run R28 too.
- With ``frozen_pins`` set, the partition floorplan sources that file in
  place of the pin placer and fails unless it placed exactly one pin for each
  signal port. A copy of the file with one line taken out stopped the
  floorplan with ``pins.tcl gives 265 pins and placed 264, for 265 signal
  ports``.
- The reader change of commit 5a4f3a3, picked again (commit 732b9c1).

The two commits were 732b9c1 and 3d62ecf, on top of fa0ce44.

3 Layout
========

``make all`` on a working build laid out all three levels; a clean checkout
of 3d62ecf, built beside it with ``build/`` linked to an empty folder, gave
byte-identical final DEF for all three levels (md5 163b1bd343cd,
706336661077 and e3aa4e005927). The partition's floorplan read 3,027.2 um2
of cells, 58.6% of the core, and its 265 signal pins stood exactly where
run R29's do. Every level routed with no router violation. The flow's final
reports (slow corner setup, fast corner hold, both modes):

============== ============ ============ ============
Figure         Partition    Base top     Derivative
============== ============ ============ ============
Setup at SS    +62.9 ps     +51.1 ps     +50.2 ps
Hold at FF     +9.0 ps      +5.1 ps      +12.2 ps
============== ============ ============ ============

The tops' shift check put each partition's port_clk pin 47.0 to 63.1 ps
after its core_clk pin at the slow corner and 27.0 to 36.0 ps at the fast
one (base and derivative), inside the window of 20 to 80 ps. Release 1.7
reads +41.0 and +48.0 ps of setup and +9.7 and +2.7 ps of hold at the tops'
sign-off.

``make read-turns read-turns-broken read-slots read-slots-broken
staging-discard staging-discard-broken scan-exit return-port`` passed on
the same commit (154 s).

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` on the working build ran the
partition first, which failed, so the tops were not signed off:

::

    FAIL  mutants      1 of 2 items passed, 1055 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL pbuf_cluster (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check passed; the partition's figures were setup +67.9 ps and
hold +8.8 ps, 15,906 cells after synthesis, 3,356.4 um2 of cells after
routing and 3.98 mW. The control draw passed with 16 of 20.

The draw is made from each expression's own text, and the new flag
expression drew two of the 30 mutants of the whole draw, both survivors:

- 20: ``~cur_valid_q[queue] & ~nxt_valid_q[queue]`` stuck at 1, so a queue
  that holds a block but has no pop pending counts as unheld;
- 23: ``cur_valid_q[1]`` stuck at 0 in the same expression, the same for
  queue 1 alone.

An unheld queue differs from a held one only in the fetch count above half
the share, where it takes one cell outside a run (specification section
6.2). The locked bench checks fetch counts only with three blocks held or
fewer (its ``fetch counts`` run), at a share of 16, so it never judges
that rule, and at a release only the locked bench counts towards the
mutant bar. The other survivors (go_read stuck at 1, a bit of
places_taken stuck at 0, the egress write count's reset) survive in release
1.7's draw too. The read slot monitor of the project's own benches follows
the rule, but no bench of the project counts at a release, the bench under
``tb/`` is locked, and neither the design nor the draw may change to remove
a survivor.

5 Decision
==========

Both commits were reverted (commit c9320e1): the design and flow are
release 1.7's again, and the partition's utilization stays a listed miss.
This is the third well-founded attempt at that target (R28's two, and this
one); it stays pending with its released figure of 59.1%. What limits it is
the fetch policy's 36 um2 inside the outline frozen at RTL freeze, whose
only found recovery is a change that the locked bench cannot judge. The pin
list and its check are kept in the history for the next change inside the
partition: with them both tops closed at the first layout on a changed
partition, and the clean-checkout build repeated the working one exactly.
