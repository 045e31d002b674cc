.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

=========
Run table
=========

Every run that decided something is listed below, failed ones too, with a record of
its own. Slack is at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup
uncertainty and 5% derates, with placement parasitics and ideal clocks unless the
stage says otherwise. Placed figures are estimates until the design is routed and
extracted. Empty cells were not measured.

.. table:: Runs

   ====  ========  ==================  ======  ======  =======  ========  ===  ========  ===========================
   Run   Level     Stage reached       WNS ps  TNS ns  Hold ps  Overflow  DRC  Area um2  Record
   ====  ========  ==================  ======  ======  =======  ========  ===  ========  ===========================
   P1    tks_tile  synthesis (trial)                                           1,344     ``p1_tile_block_depth.rst``
   P2a   tks_tile  detailed placement  -46.5                                             ``p2_tile_place.rst``
   P2b   tks_tile  detailed placement  -6.6    -0.164  +19                     1,649     ``p2_tile_place.rst``
   P2c   tks_tile  detailed placement  +2.2    0.0     +9.4                    1,649     ``p2_tile_place.rst``
   P3a   tks_top   detailed placement  -1,659                                            ``p3_top_place.rst``
   P3b   tks_top   detailed placement  -542                                              ``p3_top_place.rst``
   P3c   tks_top   detailed placement  -193                                              ``p3_top_place.rst``
   P3d   tks_top   detailed placement  -35.9   -3.25   +18.4    none           4,761     ``p3_top_place.rst``
   P4a   tks_tile  clock tree          +10.5   0.0     +3.5                    1,846     ``p4_tile_route.rst``
   P4b   tks_tile  global route        -2.7    -0.007  +8.5     0              1,851     ``p4_tile_route.rst``
   P4c   tks_tile  sign-off            +11.2   0.0     +5.0               0    1,826     ``p4_tile_route.rst``
   P5    tks_tile  sign-off (PASS)     +11.2   0.0     +5.0               0    1,826     ``p4_tile_route.rst``
   P6a   tks_top   detailed placement  -4.5    -0.009  +16.6                             ``p6_top_clock_route.rst``
   P6b   tks_top   detailed placement  -11.8   -0.417  +16.5                   5,949     ``p6_top_clock_route.rst``
   P6d   tks_top   clock tree          -153.4  -26.1   -108.2                            ``p6_top_clock_route.rst``
   P6e   tks_top   clock tree          -127.2  -13.7   -90.4                             ``p6_top_clock_route.rst``
   P6f   tks_top   clock tree          -46.4   -0.297  -0.1                    6,784     ``p6_top_clock_route.rst``
   P6h   tks_top   global route        -373.3  -40.6   -9.5     0                        ``p6_top_clock_route.rst``
   P7    tks_tile  sign-off (PASS)     +11.2   0.0     +7.6               0    1,826     ``p4_tile_route.rst``
   P8a   tks_top   global route        -35.9   -0.136  +1.8     0                        ``p8_top_route_eco.rst``
   P8b   tks_top   detailed route      -34.3   -0.117  -7.9               0              ``p8_top_route_eco.rst``
   P8c   tks_top   Vt recovery         -34.3   -0.117  -7.9               0              ``p8_top_route_eco.rst``
   P8d   tks_top   ECO, routed         -32.3   -0.235  -0.6               0              ``p8_top_route_eco.rst``
   P8f   tks_top   sign-off (FAIL)     -38.0   -0.272  -0.6               0    7,061     ``p8_top_route_eco.rst``
   P8    tks_tile  sign-off (PASS)     +11.2   0.0     +7.6               0    1,826     ``p8_top_route_eco.rst``
   P9a   tks_tile  sign-off (PASS)     +23.6   0.0     +6.8               0    1,839     ``p9_closure.rst``
   P9c   tks_top   grid trials on P8                                                     ``p9_closure.rst``
   P9d   tks_top   clock tree          -170.0          -1.7                    7,010     ``p9_closure.rst``
   P9e   tks_top   global route, 1st   -19.0   -0.338  -6.4     RSZ-0074                 ``p9_closure.rst``
   P9f   tks_top   global route, 2nd                            GRT-0116                 ``p9_closure.rst``
   P10a  tks_top   global route, stop  -25.4           -18.6                             ``p10_closure.rst``
   P10b  tks_tile  Vt recovery         +30.9   0.0     +7.8               0    1,839     ``p10_closure.rst``
   P10b  tks_top   global route        -37.4   -0.260  -37.2    0                        ``p10_closure.rst``
   P10b  tks_top   detailed route      -6.1    -0.021  -27.0              0              ``p10_closure.rst``
   P10b  tks_top   sign-off (FAIL)     -247.3          -24.1              0    7,013     ``p10_closure.rst``
   P10c  tks_tile  sign-off (PASS)     +30.3   0.0     +7.8               0    1,839     ``p10_closure.rst``
   P10c  tks_top   sign-off (FAIL)     -247.3  -0.407  -24.1              0    7,013     ``p10_closure.rst``
   P10d  tks_top   sign-off (FAIL)     -204.3          -7.3               0              ``p10_closure.rst``
   P11a  tks_top   sign-off (FAIL)     -197.7  -1.748  -4.5     0         0    7,097     ``p11_closure.rst``
   P11b  tks_top   sign-off (FAIL)     -219.3  -3.777  -3.9               0    7,081     ``p11_closure.rst``
   P11c  tks_top   ECO route, stop                              DRT-1231                 ``p11_closure.rst``
   P11d  tks_top   ECO, stop                                    EST-0104                 ``p11_closure.rst``
   P11e  tks_top   global route        -133.1  -42.9   -132.5   0                        ``p11_closure.rst``
   P11f  tks_top   ECO route, stalled                           10,592                   ``p11_closure.rst``
   P11e  tks_tile  sign-off (PASS)     +30.3   0.0     +7.8               0    1,839     ``p11_closure.rst``
   P11g  tks_top   global route        -113.6  -1.144  -20.7    0                        ``p11_closure.rst``
   P11g  tks_top   extracted, pre-ECO  -36.8   -0.083  -21.8                             ``p11_closure.rst``
   P11g  tks_top   sign-off (FAIL)     -237.7  -3.185  -2.1               0    7,163     ``p11_closure.rst``
   P12a  tks_top   global route, stop  -20.5                    144                      ``p12_closure.rst``
   P12b  tks_top   final outputs       -278.4  -1.222  -3.1     0                        ``p12_closure.rst``
   P12c  tks_top   ECO, stop                                    GRT-0703                 ``p12_closure.rst``
   P12d  tks_top   last ECO (hold)     -237.7          +5.0                              ``p12_closure.rst``
   P12e  tks_top   last ECO, 1 round   -8.3    -0.037  +4.9                              ``p12_closure.rst``
   P12f  tks_top   last ECO, 1 round   -8.8    -0.032  +4.9                              ``p12_closure.rst``
   P12g  tks_top   last ECO, stop                               crash                    ``p12_closure.rst``
   P12h  tks_top   sign-off (PASS)     +0.8    0.0     +5.0               0    7,168     ``p12_closure.rst``
   P13a  tks_top   sign-off (trial)    +0.9    0.0     +5.0               0    7,168     ``p13_closure.rst``
   P13b  tks_tile  sign-off (PASS)     +30.3   0.0     +7.8               0    1,839     ``p13_closure.rst``
   P13b  tks_top   sign-off (PASS)     +0.9    0.0     +5.0               0    7,168     ``p13_closure.rst``
   P13c  both      hand-off views                                                        ``p13_closure.rst``
   P13d  both      hand-off views                                                        ``p13_closure.rst``
   P14f  tks_top   detailed placement  -3.3    -0.011  +16.6                             ``p14_feeder.rst``
   P14f  tks_top   clock tree          -33.1   -0.719  -48.1                             ``p14_feeder.rst``
   P14f  tks_top   global route, stop                           132                      ``p14_feeder.rst``
   P14g  tks_top   global route        -6.9    -0.010  -32.0    0                        ``p14_feeder.rst``
   P14m  both      views on P13b                                                         ``p14_closure.rst``
   P14s  tks_tile  sign-off (trial)    +19.2   0.0     +5.4               0    1,856     ``p14_closure.rst``
   P14s  tks_top   clock tree          -364.4          -0.8                              ``p14_closure.rst``
   P14r  tks_top   global route        -116.9  -0.764  -19.8    0                        ``p14_closure.rst``
   P14t  tks_top   clock tree          -46.0           -10.9                             ``p14_closure.rst``
   P14a  tks_tile  sign-off (PASS)     +19.2   0.0     +5.4               0    1,856     ``p14_closure.rst``
   P14a  tks_top   global route, stop                           126                      ``p14_closure.rst``
   P14b  tks_top   global route, stop                           5                        ``p14_closure.rst``
   P14b  tks_top   global route        -260.2  -11.23  -110.8   0                        ``p14_closure.rst``
   P14b  tks_top   routed, extracted   -290.9  -12.62  -120.3                            ``p14_closure.rst``
   P14b  tks_top   timing ECO          -188.6          -37.8                             ``p14_closure.rst``
   P14b  tks_top   last ECO, stop                                                        ``p14_closure.rst``
   P14c  tks_top   detailed placement  -6.9    -0.030                                    ``p14_closure.rst``
   P14c  tks_top   global route, 1st   -347.5  -140.9  -219.5   0                        ``p14_closure.rst``
   P15a  tks_top   global route, 1st   -295.7  -46.97  -86.4    0                        ``p15_closure.rst``
   P15b  tks_top   global route        -19.4   -0.116  -83.3    0                        ``p15_closure.rst``
   P15b  tks_top   routed, extracted   -30.7           -74.1              0              ``p15_closure.rst``
   P15c  tks_top   global route        -21.7   -0.104  -18.8    0                        ``p15_closure.rst``
   P15c  tks_top   routed, extracted   -64.0   -0.288  -11.7              0              ``p15_closure.rst``
   P15c  tks_top   timing ECO          -177.3  -0.908  -10.0                             ``p15_closure.rst``
   P15c  tks_top   last ECO, stop                                         907            ``p15_closure.rst``
   P15e  tks_top   last ECO, stop                                         907            ``p15_closure.rst``
   P15f  tks_top   last ECO, stop                                         850            ``p15_closure.rst``
   P15x  tks_top   global route, 1st   -823.4  -48.85  -46.4                             ``p15_closure.rst``
   P15r  tks_top   Vt recovery         -64.0           -11.7              0              ``p15_closure.rst``
   P16a  tks_top   detailed placement  -146.7  -13.07  +18.2                             ``p16_closure.rst``
   P16a  tks_top   clock tree, stop    -278.1                   DPL-0036                 ``p16_closure.rst``
   P16b  tks_top   detailed placement  -24.3   -1.72   +16.3                             ``p16_closure.rst``
   P16b  tks_top   clock tree          -30.7                                             ``p16_closure.rst``
   P16b  tks_top   global route, stop                           316,301                  ``p16_closure.rst``
   P16t  tks_tile  sign-off (PASS)     +19.2   0.0     +5.4               0    1,856     ``p16_closure.rst``
   P17a  tks_top   clock tree          -13.8                                             ``p17_closure.rst``
   P17a  tks_top   global route, stop                           115,999                  ``p17_closure.rst``
   P17b  tks_top   detailed placement  -40.8                                             ``p17_closure.rst``
   P17b  tks_top   clock tree          -55.8                                             ``p17_closure.rst``
   P17b  tks_top   global route, stop                           24,413                   ``p17_closure.rst``
   P18a  tks_top   detailed placement  -33.2   -0.349                                    ``p18_closure.rst``
   P18a  tks_top   clock tree          -44.5                                             ``p18_closure.rst``
   P18a  tks_top   global route, stop                           318                      ``p18_closure.rst``
   P18s  tks_tile  floorplan                                                             ``p18_closure.rst``
   P18t  tks_tile  sign-off (PASS)     +4.9    0.0     +7.8               0    1,910     ``p18_closure.rst``
   P18b  tks_top   detailed placement  -123.1  -6.966                                    ``p18_closure.rst``
   P18c  tks_top   detailed placement  -45.8   -0.977  +15.5                             ``p18_closure.rst``
   P18c  tks_top   clock tree          -123.3  -3.767  +2.0                              ``p18_closure.rst``
   P18c  tks_top   global route, stop                           155                      ``p18_closure.rst``
   P19a  tks_top   detailed placement  -128.8                                            ``p19_closure.rst``
   P19b  tks_top   detailed placement  -60.0   -9.344                                    ``p19_closure.rst``
   P19b  tks_top   clock tree          -96.3   -0.713  -1.2                              ``p19_closure.rst``
   P19b  tks_top   global route        -146.6  -5.330  -69.8    0                        ``p19_closure.rst``
   P19b  tks_top   routed, extracted   -114.1  -4.294  -64.4              0              ``p19_closure.rst``
   P19c  tks_top   detailed placement  -38.6   -2.174                                    ``p19_closure.rst``
   P19c  tks_top   clock tree          -51.6   -1.143  -2.7                              ``p19_closure.rst``
   P19c  tks_top   global route        -61.7   -8.152  -54.1    0                        ``p19_closure.rst``
   P19c  tks_top   routed, extracted   -60.3   -6.892  -38.6              0              ``p19_closure.rst``
   P19c  tks_top   Vt recovery         -60.2           -38.6                             ``p19_closure.rst``
   P19c  tks_top   timing ECO, stop                             GRT-0703                 ``p19_closure.rst``
   P19d  tks_top   timing ECO, stop                             RSZ-0074                 ``p20_closure.rst``
   P19e  tks_top   timing ECO          -211.4  -10.30  +4.0               0              ``p20_closure.rst``
   P19f  tks_top   timing ECO          -31.8   -1.405  -23.4              0              ``p20_closure.rst``
   P19f  tks_top   last ECO, stop                                         562            ``p20_closure.rst``
   P20a  tks_top   clock tree          -230.5                                            ``p20_closure.rst``
   P20b  tks_top   clock tree          -199.5                                            ``p20_closure.rst``
   P20b  tks_top   global route        -93.8   -6.005  -50.6    0                        ``p20_closure.rst``
   P20c  tks_top   clock tree          -45.4           -32.1                             ``p20_closure.rst``
   P20c  tks_top   global route        -73.2   -6.766  -39.0    0                        ``p20_closure.rst``
   P20c  tks_top   routed, extracted   -75.6   -5.952  -56.3              0              ``p20_closure.rst``
   P20c  tks_top   Vt recovery         -75.5   -5.984  -56.1              0              ``p20_closure.rst``
   P20c  tks_top   timing ECO          -98.7   -5.119  -24.5              0              ``p20_closure.rst``
   P20c  tks_top   last ECO, stop                                         708            ``p20_closure.rst``
   P20d  tks_top   clock tree          -44.5           -31.4                             ``p20_closure.rst``
   P20d  tks_top   global route        -22.0   -0.409  -33.0    0                        ``p20_closure.rst``
   P20d  tks_top   routed, extracted   -42.6   -0.853  -49.8              0              ``p20_closure.rst``
   P21a  tks_tile  sign-off (PASS)     +4.9    0.0     +7.8               0    1,910     ``p21_closure.rst``
   P21a  tks_top   detailed placement  -38.6   -2.174                                    ``p21_closure.rst``
   P21a  tks_top   clock tree          -47.1           -31.4                             ``p21_closure.rst``
   P21a  tks_top   global route        -49.4   -2.017  -22.0    0                        ``p21_closure.rst``
   P21a  tks_top   routed, extracted   -27.8   -0.897  -51.7              0              ``p21_closure.rst``
   P21a  tks_top   Vt recovery         -27.8           -48.1              0              ``p21_closure.rst``
   P21a  tks_top   timing ECO          -33.6   -0.981  -10.3              0              ``p21_closure.rst``
   P21b  tks_top   timing ECO          -43.3   -1.746  -7.4               0              ``p21_closure.rst``
   P21b  tks_top   last ECO, stop                                         470            ``p21_closure.rst``
   P21b  tks_top   last ECO, round 1   -38.7   -0.556  +4.6               0              ``p21_closure.rst``
   P21a  tks_top   last ECO, round 1   -26.7   -0.415  +5.7               0              ``p21_closure.rst``
   P21a  tks_top   last ECO, round 2   -20.9   -0.242  +5.6               0              ``p21_closure.rst``
   ====  ========  ==================  ======  ======  =======  ========  ===  ========  ===========================

Area is the standard-cell area of the level's own logic, without macros and taps.
The top's overflow figure comes from a trial global route of its placed database.
From P4 on, clocks are propagated and hold is the worse of the SS and FF corners.
P12a's setup figure is the functional one at SS at placement, where its route
stopped. P12e and P12f read the final outputs' extraction of P11g's database after
the last ECO, before sign-off, and P12h is its sign-off; P12d's figures are the
stage's own check, which then read its in-session extraction alone (see the record).
P13a is the sign-off of the last ECO with the tile-input margin on P11g's
database, run without a tile sign-off in its folder (it failed ``levels`` and
``record`` for that alone); P13b is ``make signoff`` from a clean checkout, P13c
``make handoff`` on P12h's databases and P13d ``make handoff`` after P13b in its checkout.
P14m ran the new view writer and both agreement checks on P13b's databases. P14s
is the spare cells' trial (its tile is P14a's, byte for byte in every figure), whose
clock tree figures are the stage report's with ``scan_en`` free. P14r and P14t are the
two builds of the SRAM clock plan on P13b's placement, P14t's figures read on its
database with ``scan_en`` at 0. P14a is ``make signoff`` from a clean checkout,
resumed in the same checkout after its tile's views stopped on a missing folder, and
P14b the top alone on P14a's tile with the feeder changes, built again from its spare
stage after its first global route overflowed. P14b's timing ECO row is its routed
and extracted database after the ECO, with the hold at FF, and its last ECO stopped
on the hold repair's buffer limit (RSZ-0060). P14c is P14b without the merge band's
spare groups, read at its first global route before repair.
P15a to P15c are trials of the top on P14a's tile: P15a read at its first global route
before repair, P15b stopped in its timing ECO, and P15c's last ECO stopped on 907
violations of its detailed route, with no database written. P15e repeated P15c's last ECO round with a retry of the nets in violation, P15f with
the channels' capacity cut in its incremental global route, and P15x
took most of the channels' vertical capacity out of the global route (read at its
first route before repair). P15r is ``make signoff``
at the commit of P15c's changes in the checkout of P14a, whose top matched P15c's at
every stage it reached and which was stopped in its timing ECO.
P16a and P16b are builds of the top with the mended RTL on a tile built from
commit ``f3156f7``, whose tile inputs are P14a's; their placement figures are functional, and P16b's clock tree figure is the
stage's setup repair at its end, in functional mode. P16a's clock tree stage stopped
in its last legalization and P16b's global route on its first route's overflow.
P16t is that tile's sign-off with the changed bench at commit ``ef9150b``, run with
``--record``; its timing figures equal P14a's.
P17a is the clock tree stage and first global route of the top from P16b's placement,
with the strip's lead set by its gated registers and the hold repair on the kit's
delay cells; P17b is the top built again from its floorplan on the tile's views
with M6 open between the tile's straps. Both clock tree figures are the stages'
setup repair at their end, in functional mode, and both global routes stopped on
their first route's overflow (GRT-0116).
P18a is P17b's netlist placed again with the feeder strip cleared of every cell that
does not serve a bank set, then its clock tree stage and first global route, which
stopped on 318 units (GRT-0116). P18s is the tile of the merge tree's credit per
query sized afresh, whose die grew to 31.536 x 97.740 um; P18t is that
tile in the outline of RTL freeze, signed off with ``--record`` at commit
``82fbea6``. P18b is the top placed on P18t's placed tile with four entries a merge
node input, P18c the top of commit ``82fbea6`` on P18t's final views; their
placement figures are functional.
P21a is both levels built from an empty build folder, its top's figures
functional; its tile sign-off is run without ``--record``, and its clock tree figure
is the stage's setup repair at its end (P20d's row gives the stage's end). P21b is the timing ECO and the last ECO's
first round run on P21a's routed database without its Vt recovery; its last ECO
stopped on 470 violations after a retry in the same session before the stage
routed every signal net again, and its round 1 row is that stage's.
P14f's figures are functional, the clock tree's read on its database with placement
parasitics, where P13b's clock tree database reads -64.2 ps, -14.4 ns and -63.4 ps.
The P9d setup figure is the functional one at SS on a trial global route of the tree's
database; the stage's own report, with ``scan_en`` free, reads -417.1 ps.
