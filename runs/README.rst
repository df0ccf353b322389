.. ============================================================================
.. README.rst : table of layout and bench runs
.. ============================================================================

===========
Run records
===========

1 Runs
======

Each run that decided something has a record in this folder. The table
gives the stage that each run reached and its main figures. Setup figures are
at the slow corner and hold figures at the fast corner, in ps, unless the
note below the table says otherwise. Area is the
standard-cell area in um2. A dash means that the run did not measure it.

===== ============ ======== ============ ============= ============= ========== ===== ======== ====================
Run   Level        Commit   Stage        WNS (ps)      TNS (ps)      Hold (ps)  Ovfl  DRC      Area / cells
===== ============ ======== ============ ============= ============= ========== ===== ======== ====================
R01   pbuf_cluster 62792e5  4_place      +57.3         0             -          -     -        16,281 placed cells
R02   pbuf_top     5f020d7  1_synth      -             -             -          -     -        45,626 cells
R03   pbuf_top     8e089a6  1_synth      -             -             -          -     -        29,630 cells
R04   pbuf_cluster e19578e  7_final      +17.8         0             +7.5       0     0        3,397 um2, 20,775
R05   pbuf_top     6ad9a31  4_place      -387 raw,     -19,902 raw,  -          0     -        31,317 synth cells
                                         -45 repaired  -136 repaired
R06   pbuf_top     scratch  6_route      -347          -             -25 shift  0     65       17,823 hold buffers
R07   pbuf_cluster 03b2945  signoff      +46.1         0             +7.8       0     0        3,347 um2, 20,359
R07   pbuf_top     03b2945  signoff      -361          -150,123      -20.5      0     0        11,867 um2
R08   pbuf_top     16a73e0  7_final      +2.9          0             +9.3       0     0        8,655 to 14,352
                                                                                                hold buffers
R09   pbuf_cluster 86b6bf1  signoff      +24.6         0             +8.2       0     0        3,224 um2, 16,834
R09   pbuf_top     86b6bf1  signoff      +29.9         0             +10.4      0     0        8,070 um2
R10   pbuf_top     5aaea8b  views        -             -             -          -     -        -
R11   pbuf_cluster ffc316b  signoff      +24.6         0             +8.2       0     0        3,224 um2, 16,834
R11   pbuf_top     2a4ee41  signoff      +41.4         0             +11.7      0     0        8,068 um2
R12   pbuf_cluster d37f31d  signoff      +47.0         0             +8.4       0     0        3,479 um2, 17,803
R12   pbuf_top     b04e0ad  signoff      +19.0         0             +11.2      0     0        8,077 um2
R13   pbuf_cluster 2c8de48  release      +47.0         0             +8.4       0     0        3,479 um2, 17,803
R13   pbuf_top     2c8de48  release      +19.0         0             +11.2      0     0        8,077 um2
R14   pbuf_top     d7db3cb  signoff      +51.4         0             +8.0       0     0        7,743 um2
R15   pbuf_cluster 973f802  release      +47.0         0             +8.4       0     0        3,479 um2, 17,803
R15   pbuf_top     973f802  release      +51.4         0             +8.0       0     0        7,743 um2
R16   pbuf_top     2bc7750  7_final      +20.2         0             +10.1      0     0        7,713 um2
R17   pbuf_cluster 3938803  signoff      +54.2         0             +7.6       0     0        3,308 um2, 16,077
R18   pbuf_cluster 90e1d19  signoff      +53.1         0             +8.8       0     0        3,328 um2, 16,077
R18   pbuf_top     90e1d19  signoff      +3.3          0             +11.8      0     0        7,680 um2
R19   pbuf_cluster 90e1d19  release      +53.1         0             +8.8       0     0        3,328 um2, 16,077
R19   pbuf_top     90e1d19  release      +3.3          0             +11.8      0     0        7,680 um2
R20   pbuf_top     8555714  signoff T11  +43.9         0             +4.3       0     0        7,356 um2, electrical
                                                                                                fails (one net)
R20   pbuf_top     decb2bf  T14 partial  +44.2         0             +4.4       0     -        -
R21   pbuf_cluster 140d910  release      +53.1         0             +8.8       0     0        3,328 um2, 16,077
R21   pbuf_top     140d910  release      +44.2         0             +4.4       0     0        7,354 um2
R22   pbuf_top_2p  239e6f9  signoff      +49.1         0             +11.9      0     0        8,048 um2, 34,404
R23   pbuf_cluster 239e6f9  release      +53.1         0             +8.8       0     0        3,328 um2, 16,077
R23   pbuf_top     239e6f9  release      +44.2         0             +4.4       0     0        7,354 um2
R23   pbuf_top_2p  239e6f9  release      +49.1         0             +11.9      0     0        8,048 um2, 34,404
R24   pbuf_top_2p  de03b67  signoff      +42.8         0             +8.5       0     0        8,061 um2, 34,526
R25   pbuf_cluster 66e6c85  release      +53.1         0             +8.8       0     0        3,328 um2, 16,077
R25   pbuf_top     66e6c85  release      +44.2         0             +4.4       0     0        7,354 um2
R25   pbuf_top_2p  66e6c85  release      +42.8         0             +8.5       0     0        8,061 um2, 34,526
R26   pbuf_cluster ddd50e2  signoff      +63.1         0             +7.2       0     0        3,292 um2, 15,812
R26   pbuf_top     ddd50e2  signoff      +51.1         0             +8.0       0     0        7,519 um2, 30,215,
                                                                                                clock slew miss
R26   pbuf_top_2p  ddd50e2  signoff      +42.6         0             +11.6      0     0        8,037 um2, 34,541
R27   pbuf_cluster e6e957c  release      +63.1         0             +7.2       0     0        3,292 um2, 15,812
R27   pbuf_top     e6e957c  release      +45.7         0             +7.9       0     0        7,520 um2, 30,215
R27   pbuf_top_2p  e6e957c  release      +42.6         0             +11.6      0     0        8,037 um2, 34,541
R28   pbuf_top     d29e98d  6_1_groute   -             -             -          12897 -        descriptor stages beside
                                                                                                the row channel
R28   pbuf_top     scratch  7_final      -10.3 flow    -             -          0     0        stages in the upper half
R28   pbuf_cluster 204a99b  signoff      +65.6         0             +7.0       0     0        3,333 um2, 16,024
R28   pbuf_top     204a99b  signoff      +41.0         0             +9.7       0     0        7,450 um2, 30,179
R28   pbuf_top_2p  204a99b  signoff      +48.0         0             +2.7       0     0        7,959 um2, 34,544
R28   pbuf_top     5a4f3a3  7_final      -             -             -          0     -        shift window missed,
                                                                                                partition 6 +87.6 ps
R28   pbuf_top     25787e1  6_2_route    -             -             -          0     846      routing not closed
R29   pbuf_cluster 17b132a  release      +65.6         0             +7.0       0     0        3,333 um2, 16,024
R29   pbuf_top     17b132a  release      +41.0         0             +9.7       0     0        7,450 um2, 30,179
R29   pbuf_top_2p  17b132a  release      +48.0         0             +2.7       0     0        7,959 um2, 34,544
R30   pbuf_cluster 3d62ecf  signoff      +67.9         0             +8.8       0     0        mutants 25 of 30,
                                                                                                58.6% at floorplan
R30   pbuf_top     3d62ecf  7_final      +51.1 flow    -             +5.1 flow  0     0        pins held, not signed
R30   pbuf_top_2p  3d62ecf  7_final      +50.2 flow    -             +12.2 flow 0     0        pins held, not signed
R31   pbuf_cluster 05cfebf  signoff      +65.1         0             +9.3       0     0        whole blocks in runs,
                                                                                                workload 555, stopped
R31   pbuf_cluster 2637d8d  signoff      +69.0         0             +8.3       0     0        3,325 um2, 15,957;
                                                                                                mutants 24 of 30 open
R31   pbuf_top     2637d8d  signoff      +44.8         0             +11.8      0     0        7,417 um2, 30,179
R31   pbuf_top_2p  2637d8d  signoff      +48.1         0             +8.1       0     0        8,148 um2, 34,544;
                                                                                                corereset2 open
===== ============ ======== ============ ============= ============= ========== ===== ======== ====================

The Hold column gives the sign-off's worst hold over all corners and modes.
For the derivative in R28 and R29 that is the slow corner's (+2.7 ps in
func mode); its fast corner reads +5.7 ps.

The testbench's throughput figure moved as follows. The goal is 1,000.

===== ======== ============================================== ======================
Run   Commit   Change                                         cells_per_kcycle
===== ======== ============================================== ======================
B01   5f020d7  first RTL, one fetch outstanding per cluster   762
B02   47b8f9c  four fetches outstanding per cluster           754
B03   d99377e  overlapped pointer operations, next_last       844
B04   df782be  staging slot released with its last word       958
B05   57f33ee  figure counted per unblocked read slot         910
B06   758756d  next block held per queue in the reader        1000
B07   c3ec695  listed picks wait for whole blocks (R26)        1000
B08   204a99b  waits only under contention, allowances (R28)  1000
B09   05cfebf  whole blocks in a run (R31, replaced)          555
B10   2637d8d  one cell outside runs, a run's next block      1000
               waits for two departures (R31)
===== ======== ============================================== ======================

B05 changed the figure's definition, not the design: from B05 on the figure
counts reads per unblocked read slot (R11), and the RTL of B04 reads 910 on
it. B06 was the first RTL change after the freeze (R12), and it reads 1000
with seeds 1 to 12 in both simulators. With one busy queue per cluster, a
traffic that the locked workload does not send, the directed read slot
bench read 726 to 734 on B06's fetch policy and 1,000 on B07's (R26).
