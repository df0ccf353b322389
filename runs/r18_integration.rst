.. ============================================================================
.. r18_integration.rst : both levels with the area recovery and clock limits
.. ============================================================================

=================================================
R18 Both levels with the recovered partition
=================================================

1 Partition
===========

The partition was laid out again from synthesis with the clock-path limit
of R16 in its constraints. Synthesis read the limit and gave the same
netlist (2,657.5 um2, 58.5% at floorplan). With the limit, the tree
builder aims its leaves at four fifths of the sink slew, where it had aimed
at the libraries' 37.5 ps before:

::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 36.0 ps at the
    registers (-max_sink_slew, less what routing adds) ...

At that aim (sink slew 45 ps) the hold buffers took 4.09% of the cell area
(scan 3.36%), against 3.17% in R17. The sink slew is now 46.875 ps, an aim
of 37.5 ps as before, and the hold buffers take 3.78%. The partition's
sign-off, with ``--record``, read:

::

    figures: ... cell_area_um2=3328.4 ... power_mw=3.7705 period_ns=1 setup_slack_ns=0.053079
             hold_slack_ns=0.008844 ...
    SIGNOFF PASS pbuf_cluster: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
             faults, record

2 Top with the tree stage's repeaters
=====================================

The top was laid out on that partition with the tree stage of R16, which puts
repeaters on far gated leaves and on long SRAM clock wires, at eight threads.
The first layout, on the partition's views at a sink slew of 45 ps, passed
the sign-off's clock and electrical checks (worst register clock pin 33.3 ps
at TT). The second, on the final partition, failed two of them:

::

    fail port_skew/func/SS/core_clk: 0.055236 ns (at most 0.05), u_desc_pipe.stage1_q[119]$_DFF_P_/CLK
         at 0.4652, mean 0.4099; 35 of 841 port registers over
    fail port_skew/func/TT/core_clk: 0.050847 ns (at most 0.05), ...

The project's flat timing also failed in shift at FF, on the memory
controller's credit output:

::

    FAIL flat_timing pbuf_top 7_final: ... shift setup 889.9 hold -3.3; negative: shift fast hold -3.3

In shift the mc_clk branch is delayed at its clock mux to lead the core
tree's mean arrival by 40 ps on the placement estimate, but after routing
``u_return.credit_q`` was clocked at 235.4 ps at FF against the 396.3 ps of
the reference register that stands at the mean. The output holds 30 ps past
that reference, so its path carries five delay cells, which leave
``mcr_credit`` 14.6 ps of functional setup, and the routed repair could not
trade the one for the other. Neither fault was traced further. Four
layouts of this tree stage met the sign-off's clock check in part (the first
and third of R16 and the two here), and three of them failed it, on
register clock-pin slews and port-register arrivals that moved from one
layout to the next, so the stage was not taken into the release.

3 Top with release 1.1's tree stage
===================================

The top's tree stage was set back to that of release 1.1, with its sink
slew at 41.375 ps, so that the leaves aim at the libraries' 33.1 ps as in
R15 while the clock-path limit stands in the constraints. The repair stages
then mend clock nets over that limit, and the worst clock pin read 98.8 ps
against 100 ps. The core_clk skew fell from R15's 84.1 ps to 49.2 ps at SS.
The slow gated branch of R16's trace would break the limit, so the repair of
clock nets over it is the likely reason, but the branch was not traced on
this layout. The top's sign-off, with ``--record``, read:

::

    setup/func/SS 0.003347 ns (at least 0), desc_in[16] to u_desc_pipe.stage1_q[16]$_DFF_P_/D
    hold/func/FF ... 0.011844 ns
    SIGNOFF PASS pbuf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on both layouts:

::

    PASS clock_tree pbuf_top 7_final: slow skew 49.2 insertion 428.4, fast skew 43.7 insertion 273.6
    PASS flat_timing pbuf_top 7_final: worst slack ps over SS, TT, FF: func setup 6.7 hold 9.1,
         shift setup 829.4 hold 8.7
    PASS clock_slew pbuf_top 7_final: worst u_core_clock_mux.u_nand_scan/A 98.8 ps against 100.0 ps
         (scan_clk), slow corner, shift mode
    PASS hold_buffers pbuf_top 7_final: 6.25 % of standard-cell area (limit 10.0 %), 5867 buffers;
         crossing 0.00, macro 3.51, scan 0.02, port 2.51, other 0.21
    own-checks: 15 result lines pass, 0 N/A, 0 fail, 0 of them listed misses

4 Against release 1.1
=====================

The following table compares the top with R15. The sign-off figures are
those of the top's run in section 3.

=================================== ============ ============
Figure                              R15          R18
=================================== ============ ============
Setup at SS (sign-off)              +51.4 ps     +3.3 ps
Hold at FF (sign-off)               +8.0 ps      +11.8 ps
Flat timing, setup and hold         +27.6, +9.2  +6.7, +8.7
core_clk skew, insertion at SS      84.1, 480.7  49.2, 428.4
Worst clock pin at SS               160.9 ps     98.8 ps
Hold buffers                        5.69%        6.25%
Static IR drop                      1.80%        1.89%
Power at the workload               164.1 mW     157.4 mW
Cell area                           7,743 um2    7,680 um2
=================================== ============ ============

Four figures are worse.

- Setup at SS falls to +3.3 ps on the descriptor inputs. ``desc_in[16]``
  arrives 440 ps after the clock of the register at the port registers'
  mean, and carries six hold buffers (351 ps at SS) for its hold. The
  register ``u_desc_pipe.stage1_q[16]`` is clocked on another branch of the
  tree than the reference register, so the budget and the hold delay meet
  on its path. Where the tree of R15 left more room on these paths was not
  traced.
- Flat setup, +6.7 ps, is the same kind of path seen through the
  partitions' timing.
- The hold-buffer share rises by 0.56 points, macro pins 3.24% to 3.51% and
  ports 2.19% to 2.51%, with the descriptor inputs above among them.
- The IR drop rises from 1.80% to 1.89% of the supply, within the top's
  2.5%. Its cause was not traced.

5 Not run
=========

The partition's tree with repeaters was never built, and the top's
repeaters were not tried with a later balance of the mc_clk branch on the
global routes, which the credit output's hold asks for.
