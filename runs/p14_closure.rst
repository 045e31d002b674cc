.. ---------------------------------------------------------------------------
.. p14_closure.rst : run record of P14, the rebuild towards release 1.1
.. ---------------------------------------------------------------------------

=====================================================================
Run P14: timing views, spare cells, feeder placement and SRAM clocks
=====================================================================

Release 1.0 (commit ``e55dd99``, run P13b) signs off at both levels. P14 rebuilds
both levels with four changes that each start at synthesis or before the power
grid: timing views whose check and clock-to-output arcs are tables over the
transitions at the pins, spare cells at both levels, feeder bank sets held under
their tiles with the threshold relay placed by its data flow, and a planned clock
arrival at the SRAMs. Each change was first judged on its own in a trial (P14m,
P14s, P14f and P14g, P14r and P14t), and then in two builds of the whole design
(P14a, P14b).

Timing views (P14m)
===================

The writer and both agreement checks were run on P13b's final databases, whose
netlists are fixed, so that only the analysis changed. The tile's views now agree
with flat timing within 3.2 ps at every tile pin within 100 ps of zero slack (the
specification, section 9.4, gives the table), where the single values of release
1.0 differed at 432 checks at SS, by up to 44.1 ps (P13a).

The top's view first differed from its netlist by up to 9.6 ps, mostly in hold,
and by more as the driver of the clock port weakened. One failing check, hold at
``bank0_last`` at SS with a BUFx2 on ``core_clk``, read side by side:

===================================  ===========  ==========
Figure                               View         Netlist
===================================  ===========  ==========
Driver delay at ``core_clk``         64.32 ps     79.31 ps
Transition at the port               135.7 ps     152.2 ps
Port to the register's clock pin     423.87 ps    402.30 ps
Clock at the register                488.2 ps     481.6 ps
Hold slack                           45.4 ps      50.8 ps
===================================  ===========  ==========

The view gives ``core_clk`` the net's total capacitance (18.47 fF, 16.9 fF of it
wire), which the driver charges as one lump, while the tables were built from an
ideal ramp at the port that then crosses the same wire. The wire was counted
twice. The writer now moves every arc of a clock by the difference between the
budgets' driver on the port net's real wire and on the lumped load (7.45 ps at SS
for ``core_clk``, under 0.1 ps for ``cfg_clk``), for the top's hand-off views only.
The tile's views came out byte for byte the same. After the move the top's view
agrees within 4.1 ps under all three drivers, in both modes, at SS and FF. A view
with rise and fall swapped then no longer differed by 5 ps, so
``make top-agreement-fails`` now checks a view written without the move, which
fails with 1,136 checks over 5 ps (func SS, BUFx4).

With the views right, the last ECO's 13 ps setup margin at the tile clock pins and
the timing ECO's 0.91 early derate on the tiles were taken out.

Spare cells (P14s)
==================

Eleven RVT spares with a tie cell each make a group, two of them scan flip-flops
(specification, section 5.4). The tile was built to its sign-off with eight groups:
its three chains grew to 898, 896 and 897 flip-flops and every check of the sign-off
command passed but ``record``, since the tile's power rose from 1.094 to 1.167 mW
(the spare flip-flops are clocked every cycle). No allow entry was needed at either
level. The top was built to its clock tree with 28 groups, and its early sign-off
(placement, exceptions, constrained, sdc) passed. Scan flush and the reset X check
passed at both levels.

Feeder bank sets and relay (P14f, P14g)
=======================================

The run record ``p14_feeder.rst`` gives the trials. Synthesis now keeps the
feeders' and merge nodes' registers one a bank or node (9,077 to 9,178 flip-flops),
and each bank's set of 161 registers is held in its tile's span. With the relay in
the strip (P14f) global route overflowed over tile 7, and with it in the heap
root's column, halfway between the strip and the merge band (P14g), global route
passed with no overflow. The clock tree then still put the relay on the strip's
branch, because it takes bank 0's names, 176 ps after the merge nodes that it
drives. It now stays on the register tree, and its path at the clock tree went from
-30.3 to +22.1 ps at SS (placement parasitics).

SRAM clock arrival (P14r, P14t)
===============================

Each SRAM has a read and a write clock pin. The plan gives each of the twelve pins
an offset from the mean arrival of the registers on its own paths. A read clock's
shift balances the setup at SS of the address that it captures against the read
data that it launches, unless the address hold at FF would fall below 15 ps, and a
write clock takes the smallest early shift that gives 15 ps of hold at FF, since its
setup has 307 ps or more. From P13b's sign-off timing (tile flat) the plan is:

=====  =====  ===============  ===============  ========  =========  ======
SRAM   Pin    Setup SS,        Setup SS,        Hold FF   Offset at  Shift
              captured (ps)    launched (ps)    (ps)      sign-off
=====  =====  ===============  ===============  ========  =========  ======
L4/0   rclk   59.6             0.9              10.5      +52.1      -30
L4/1   rclk   39.1             16.7             13.3      +25.8      -12
L5/0   rclk   22.9             14.0             20.7      +24.1      -5
L5/1   rclk   24.3             14.6             9.7       +30.9      -9
L6/0   rclk   30.2             50.6             10.7      +51.7      -8
L6/1   rclk   50.2             45.9             11.9      +46.4      -6
L4/0   wclk   323.5                             5.7       +74.9      -16
L4/1   wclk   307.4                             5.6       +47.2      -16
L5/0   wclk   388.3                             10.7      +37.7      -8
L5/1   wclk   416.5                             6.9       +42.1      -14
L6/0   wclk   458.4                             8.3       +46.8      -12
L6/1   wclk   467.0                             10.7      +41.0      -8
=====  =====  ===============  ===============  ========  =========  ======

Offsets are in ps from the faced registers' mean, and every shift is early. The
read data of L4/0 carried release 1.0's worst setup path (0.9 ps).

The first build (P14r, commit on a side branch) fed the write clocks from the delay
chain at the tree's root and missed by up to 32 ps once legalized, and its global
route read -105.8 ps of setup after the first repair round where P13b read
-55.8 ps. The second (P14t) climbed from the nearest leaf no further than the east
column's branch. That branch holds only the level-3 buffers that already feed the
leaves nearest the SRAMs, so no earlier point lies within it: one pin moved
(L6/0 ``wclk``, 16 ps earlier), six already stood within 7.5 ps of their targets,
and five stayed 8 to 27 ps late, L4/0 ``rclk`` the most. Neither build beat P13b's
own placement of the leaves at the clock tree or at global route, so the plan is
not part of P14a or P14b, and the item stays open. An early point for L4/0 needs a
branch of its own from above the east column, whose wire cost about 50 ps at
global route in P14r.

Whole builds (P14a, P14b)
=========================

P14a is ``make signoff`` from a clean clone of the timing views, the spare cells and
the removed margins (commit ``403c17c``). It stopped at the tile's views, whose folder a clean build
lacked (every earlier build had it); with that fixed (commit ``9e190c0``), ``make
signoff`` ran again in the same checkout and build and kept the tile's stages. The tile signed off:

==========================  ==========  ==========  ==========
Figure                      P13b        P14a        Limit
==========================  ==========  ==========  ==========
Verdict                     PASS, 25    PASS, 25
Setup, SS / TT / FF (ps)    +30.3 /     +19.2 /     met
                            +248.4 /    +255.5 /
                            +327.1      +328.3
Hold, SS / TT / FF (ps)     +29.9 /     +23.8 /     met
                            +16.2 /     +14.1 /
                            +7.8        +5.4
IR drop, VDD / VSS          0.24% /     0.22% /     1.0%
                            0.23%       0.20%
Power, workload (mW)        1.094       1.167
Scan chains                 892, 892,   898, 896,   1,500
                            891         897
==========================  ==========  ==========  ==========

The tile's scan flush and reset X check passed on its final netlist, each with its
failing case. The tile's setup at SS fell by 11.1 ps and its hold at FF by 2.4 ps
with the spare groups in its core.

The top's first global route then overflowed (126 overflows, on M2 and M4 at x 220
to 280 um and y 20 to 60 um over tiles 6 and 7), where P13b's routed with none.

P14b builds the top alone on P14a's tile with the feeder changes as well. Its first
global route overflowed 5 times, at the tile 7 pins in the strip and in the band
over them, beside the spare groups that stood at the middle of tile 7 in both. The
strip's and band's groups moved to the channels east of each tile, where no tile
pin stands, and the top was built again from its spare stage (commit ``427a6a9``):

==================================  ==============  ==============
Stage (functional, SS setup,        P13b            P14b
worst hold)
==================================  ==============  ==============
Global route, first route overflow  0               0
Global route, wire (um)             424,236         447,850
Global route, final (ps)            -113.6 / -20.7  -260.2 / -110.8
Routed and extracted (ps)           -36.9 / -21.8   -290.9 / -120.3
Timing ECO, after repair (ps)       -12.1 / +10.0   -107.1 / +10.0
Timing ECO, rerouted (ps)           -237.7 / -2.1   -188.6 / -37.8
Last ECO, round 1 (ps)              -8.7 / +4.9     stopped
Sign-off (ps)                       +0.9 / +5.0     not reached
==================================  ==============  ==============

The routed top of P14b reads far worse than P13b's, and the cause lies where the
merge band meets the east column. The tree builder hung two SRAM clock leaves and a
register leaf of the east column (at x 281 um, y 75 um) on a merge-band clock net
whose driver stands at (174.9, 112.6) um, 107 um away, together with eight leaves of
the band, and their inputs came out of routing at 440 ps of slew. The heap's stage-1
registers sit behind three delay buffers of the tree and a long branch wire, clocked
at 595.7 ps where the control register that launches into them is clocked at
407.7 ps, which gave -119.6 ps of hold on their scan inputs. The merge
root's data nets (``cand_*``, the output gate's enable) came back at up to 915 ps of
slew, 43 to 46 fF each, as in P11g. Global route needed all of its 30 congestion
iterations, and its wire grew 5.6% over P13b's with the kept registers, the bank
sets, the spare groups and the buffers that the views' 320 ps limit asks for at the
broadcast ``qclear`` and ``qrun`` nets.

The timing ECO took out 4,869 of 8,788 hold buffers as surplus and 8 delay buffers
of the tree whose registers all came late, repaired to -107.1 ps of setup and
+10.0 ps of hold on estimates, and routed the 12,297 nets whose pins changed again.
Extracted, that left -188.6 ps of setup at SS and -37.8 ps of hold at FF over 2,131
endpoints (-22.0 ns in all). The last ECO, which is meant for the last few misses,
inserted 508 hold buffers and then stopped at its limit of 1% new buffers
(RSZ-0060), so P14b has no final database and no sign-off.

A trial of the same top without the merge band's eight spare groups (P14c, from its
spare stage, with the band's line of the spare stage taken out in a trial copy that
was not committed) placed at -6.9 ps (P14b -18.3 ps) and routed its first global route
without overflow on 429,953 um of wire (P14b 432,834 um), but read -347.5 ps of
setup and -219.5 ps of hold at SS before repair, where P14b read -295.7 and
-86.4 ps. The band's spare groups are therefore not what spoils the routed top, and
they stay. The trial's repair rounds had not ended when this record was written.

Still to be done for release 1.1: the congestion where the merge band meets the
east column, so that no clock net of the band feeds east-column leaves and the merge
root's nets route without detour; then the top's sign-off with the view and bank
checks in ``make signoff``, and the SRAM clock plan, whose early points need a branch
of their own from above the east column. None of the sign-off figures of release 1.1
exists for the top, and flat timing, the views' agreement on the rebuilt design, the
top's scan flush and reset X check, its Vt mix and its hand-off views were not run.
