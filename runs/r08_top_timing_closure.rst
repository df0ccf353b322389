.. ============================================================================
.. r08_top_timing_closure.rst : top timing, hold buffers and shift clocking
.. ============================================================================

==========================================================
R08 Top timing, hold buffers and shift clocking
==========================================================

The top of R07 missed setup by 374 ps and hold by 18.6 ps, and its hold
buffers took 16.0% of the standard-cell area. Ten runs from placement or
from the trees to 7_final, each on the partition's views of its own run,
found the causes below in turn. Figures are the flow's own reports at the
slow corner (setup) and the fast corner (hold).

Global-route repair had added 16,980 buffers in 14,517 nets. The router
buffers nets into and over hardened blocks against switching neighbours
unless told otherwise (9,635 nets counted), and strung chains of small
buffers on the descriptor outputs and the partition nets, such as 25 buffers
on ``desc_out[113]`` with 337 ps of hold slack left. That buffering is now
off, and global-route repair adds about 450 buffers.

The partition padded its outputs for a 50 ps shift window twice, once in its
constraints and once more in the flow, and sign-off's timer left 90 ps of
hold slack on the egress outputs in shift. Its egress clock-to-output at the
slow corner was 510 to 600 ps against the top's room of about 500. Only the
``port_clk`` pin now carries the shift offset, and the flow's extra padding
is gone: the arc is about 300 ps.

``scan_clk`` reached the core clock mux through placement's buffers, pairs
of inverters and a NAND2x1 that drove 92 um, so the core tree saw it at about
600 ps and shift insertion stood near 1,000 ps. Every port's hold in shift
counts from the mean arrival with the early edge outside and the late edge
at the register, so about a tenth of that latency was lost on each port
path: ``sched_entry`` needed 47 ps and ``mcr_data`` 38 ps at FF in shift
against 19 and none in the functional mode. The trunk is now rebuilt as
lines of clock buffers with the scan NANDs by their output NANDs (shift
insertion about 630 ps), the port pins sit late and the ``mc_clk`` tree
40 ps early in shift.

The SRAM clock buffers took their lead from the mean arrival of the
registers on ungated nets, but the pool's write data registers sit behind
clock gates and arrive about 60 ps before the others, so ``wd_in`` of
``u_pool_col3_bank1`` missed hold by 79 ps before repair. The lead now
counts from the earliest driving register, behind the gates too.

Hold repair used BUFx2 cells alone. The kit's HB2xp67 to HB4xp67 give about
twice the delay for their area and are now freed for hold repair only.

The partitions' ``port_clk`` pins, balanced in shift on placement
estimates, lay -82 to +14 ps from their ``core_clk`` pins after routing,
outside the partition's window. A review of the scheme then showed that
their own scan_clk lines shared only the port and one buffer with the core
tree, so the port pin's early and late edges against the core pin's spread
over 122 to 132 ps at SS, and that the window check read late against late.
Each port mux now takes scan_clk from the core tree's net at the partition's
``core_clk`` pin through a tap buffer, global route places the pins again,
and a stage holds the routed layout to the window, early against late.

Setup misses that the global routes' estimates hid (-28 to -60 ps after
routing) are now repaired on the extracted wires in a stage of their own,
which also took the hold misses of a scan hop across 75 ps of skew.

The following table gives the runs that decided these changes.

===== ======================================== ============ ================= ============ ==================
Run   Change                                   Stage        Setup WNS (ps)    Hold (ps)    Hold buffers
===== ======================================== ============ ================= ============ ==================
R07   committed flow of 03b2945                7_final      -374.2            -18.6        22,867 (16.0%)
3     no neighbour buffering, single padding,  6_1 groute   -47.8 core,       -37.2 shift  22,390 (19.9%)
      rebuilt trunk                                         -54.5 port
6     scan NANDs moved, core waits for ports   6_1 groute   -32.4 core,       met          18,888 (17.9%)
                                                            -70.7 port
7     SRAM lead from gated registers, port     7_final      +31.4 core,       met          14,352 (14.0%)
      pins late and mc_clk early in shift                   +1.7 port                      at 6_1
8     delay cells for hold                     7_final      -4.1 core,        met          8,655 (8.51%)
                                                            +5.1 port
9     port pins placed again at global route   7_final      +9.3 core,        met          -
                                                            +45.7 port
10    port muxes fed from the core pins,       7_final      +2.9 core,        +9.3         see R09
      routed repair, next_* budget 600 ps                   +42.0 port
===== ======================================== ============ ================= ============ ==================

Run 10 is the flow now committed, built by make from synthesis. Its
placement reads -3.9 ps at SS, its routed layout -55.2 ps before routed
repair and +3.0 ps after one round, and its port_clk pins lie +50 to +67 ps
after their core_clk pins at SS and +28 to +38 ps at FF, early against late.

Run 8's own clock-tree check read 51.0 ps of core_clk skew across the
levels at SS (insertion 406.5 ps) and 43.3 ps at FF, against 127.9 ps in
R07. Run 9's routed layout put the port_clk pins 42 to 88 ps after their
core_clk pins at SS, 6 to 53 ps later than the global routes had, which led
to the tap structure of run 10. With it the window is 20 to 80 ps. The first flat-timing
run on run 8 also showed that the check lacked the partitions' own crossing
bounds; that was a fault of the check, now mended.
