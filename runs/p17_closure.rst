.. ---------------------------------------------------------------------------
.. p17_closure.rst : run record of P17, the mended top's strip and routing room
.. ---------------------------------------------------------------------------

====================================================================
Run P17: hold in the feeder strip and horizontal room over the tiles
====================================================================

Run P16 left the top of release 1.1 with the mended RTL without a routed database:
its clock tree stage put 10,743 hold buffers in, 4,255 of them in the feeder strip,
and its first global route stopped on 316,301 units of overflow (record of P16).
P17 took the two causes in turn, on the tile of P16t, whose RTL, flow and
databases are unchanged; only its LEF changes, in P17b.

Hold at the bank inputs (P17a)
==============================

A probe of P16b's clock tree database (``report_checks -path_delay min`` at FF
from ``bank4_score[116]`` and ``bank2_score[7]``, scan enable at 0) gave the cause
of the strip's hold buffers. The bank inputs have ``-min 0`` from the mean clock
arrival, whose reference register, a heap register, was clocked at 349.5 ps with
the early derate, and the ``feed_score`` registers behind the feeders' beat gates
at 390.8 and 383.9 ps with the late one: with 8 ps of uncertainty and 4 ps of hold
time the inputs needed about 50 ps, and each BUFx2_ASAP7_75t_R in the chain gave
12 to 15 ps, so five cells stood on each input. Two causes were changed in the
clock tree stage:

- The strip's branch had been set by the mean of all its registers, and the leaf
  delays of the ungated leaves, added after, loaded the bank nets, so the gated
  leaves of P16b ended 16 to 33 ps after their target. The branch is now set by the
  1,192 registers behind the feeders' clock gates, 20 ps ahead of the mean (the
  timing ECO's lead), and trimmed by a buffer at its head after each round of leaf
  delays.
- The platform bars every ``*xp*`` cell, the kit's HB delay cells among them, so
  the hold repair chose BUFx2_ASAP7_75t_R. The repair now frees the RVT HB cells,
  so that it chooses HB4xp67_ASAP7_75t_R (45.1 ps at FF and 88.1 ps at SS in its
  Liberty at 20 ps and 1.44 fF, against 23.5 and 44.8 ps for BUFx2), and then
  bars them again and repairs what is left with buffers (``flow/hold_repair.tcl``).
  The timing ECO uses the same two passes.

P17a ran the clock tree stage from P16b's placement (``build/tks_top/10_cts.rpt``):

.. table:: Clock tree stage, P16b and P17a

   ==========================================  ==============  ==============
   Figure                                      P16b            P17a
   ==========================================  ==============  ==============
   Feeder (gated) registers at SS, mean        520.2 ps (all)  492.9 ps
   All core_clk registers at SS, mean          512.5 ps        508.7 ps
   Gated feeder registers at FF, mean                          284.7 ps
   All core_clk registers at FF, mean          299.7 ps        297.6 ps
   Setup after repair, func, SS                -30.7 ps        -13.8 ps
   Hold buffers                                10,743          4,523
   of them HB4xp67_ASAP7_75t_R                 0               4,520
   Hold cells in the strip (count, area)       4,255, 310 um2  1,412, 144 um2
   Legalization: max displacement, HPWL        61.2 um, +28%   51.0 um, +6%
   Port registers off mean, SS, before ECO     91.8 ps         65.9 ps
   Stage time                                                  1,875 s
   ==========================================  ==============  ==============

The hold cells in the strip were counted by location (below y 7.6 um and west of
x 267 um) on each stage's database. The second pass found no hold miss left; the
first pass's cells include 3 BUFx2_ASAP7_75t_R, which were not read further. Legalization
ran at its default displacement, which P16a's 7,371 buffers had failed.

Global route of P17a
====================

The first global route used all 30 of its congestion iterations (2,772 s) and the
stage stopped:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              409251        307167           75.06%             9 /  2 / 39493
   M3              559599        377594           67.48%             2 /  7 / 23389
   M4              436441        267431           61.28%            13 /  2 / 23365
   M5              417185        142528           34.16%             2 /  8 / 15695
   M6              255042         88134           34.56%            12 /  2 / 8149
   M7              247902         22761            9.18%             2 /  5 / 5908
   Total          2325420       1205615           51.85%            40 / 26 / 115999
   [INFO GRT-0018] Total wirelength: 904490 um

The wire came to twice the legalized HPWL (446,477 um). The congestion report's
first 20,000 entries, summed on a grid of 20 x 10 um, put the overflow along the
strip and over the south half of tiles 3 to 7 (x 100 to 260 um, y 0 to 50 um), and
37,830 of their 45,496 units lay in places of no capacity at all. The nets named
there were the relay's threshold nets to the banks, the output buffers of bank 6's
threshold ports, which stood under tile 7, 25 um east of their ports, scan hops between the feeders' and the heap's
registers, and heap level 6's flag registers and their gated clock nets, which the
placer had left in the strip under tiles 4 to 7.

The tile's abstract blocked M1 to M6 over the whole tile, and M7, the only layer
above, runs vertically. The top therefore had no horizontal track over the tile
row, and every horizontal wire of its south half ran in the strip, 7.56 um tall,
or detoured north to the merge band. Probes of the same clock tree database,
global route with 15 congestion iterations at other layer adjustments, gave:

.. table:: Trial global routes of P17a's clock tree database

   ==================  ============  =================  =================
   Layer adjustment    Iterations    Overflow           Wire (um)
   ==================  ============  =================  =================
   0.25 (the stage)    30            115,999            904,490
   0                   15            57,844             708,075
   ==================  ============  =================  =================

so no setting of the router's capacity made room. The placer read the design at
62.2% of the free core and raised its target density from 0.60 to 0.63 by itself
(0.663 timing-driven); its routability pass found 53.4% of its tiles overflowed.
The mended RTL is larger: synthesis gave 41,401 cells where release 1.0's netlist
with the kept registers had 32,133 (P14f), and generic synthesis of the merge tree
alone gave 20,386 cells against release 1.0's 10,813. The four compares of head
and tail, the tail's threshold compare and the front multiplexers of each merge
node (specification, section 2.3) make the difference.

The tile's M6 (P17b)
====================

The tile's M6 holds its supply straps, which are its supply pins, and 119 um of
signal wire on 43 nets (its final DEF). The tile's views now block M6 only under
the abstract writer's own unbloated shapes on it, 86 rectangles, 72 of them the
straps; M1 to M5 stay blocked whole, and the top's own hand-off abstract still
blocks its M7 whole. The Liberty views and the netlist of the tile came out the
same byte for byte. The top's grid builder then put 158 M6 straps over the tiles,
so an obstruction over each tile on M6 holds them off while the grid is built; the
grid then has the same 22,438 and 23,135 shapes as before.

Build P17b
==========

P17b built the top from its floorplan on the tile views with the open M6, with
the clock tree stage of P17a. Its global placement ran in 179 s (P16b's in its
build: 19 minutes), and its routability pass found 8.99% of its tiles overflowed
(P17a's placement: 53.41%). The heap's registers still stood in the strip under
tiles 3 to 7, some 340 cells with heap names west of x 260 um (counted in 20 um
bins below y 10 um), as in P17a's placement.

.. table:: Stages of P17b

   ==========================================  ====================================
   Figure                                      P17b
   ==========================================  ====================================
   Placement, func, SS (ideal clocks)          -40.8 ps, heap level 1's key
                                               registers (P16b: -24.3 ps)
   Placement HPWL, legalized                   391,892 um
   Clock tree: all core_clk registers, SS      538.4 ps
   Clock tree: gated feeder registers, SS      522.0 ps (16.4 ps ahead)
   Clock tree: setup after repair, func, SS    -55.8 ps, tile 4's ``in_valid``
   Clock tree: hold buffers                    4,468 (4,458 HB4xp67_ASAP7_75t_R)
   Clock tree: legalization                    max displacement 30.1 um, HPWL +5%
   Clock tree: port registers off mean, SS     49.4 ps
   Clock tree: slew misses                     5, up to 338 ps at merge nodes'
                                               ``aborted`` registers
   Clock tree stage time                       2,576 s
   First global route                          30 of 30 iterations, stopped
                                               (GRT-0116), 3,322 s for the stage
   ==========================================  ====================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              409187        256076           62.58%             8 /  2 / 2122
   M3              559599        321689           57.49%             2 /  6 / 505
   M4              436441        236967           54.30%             9 /  2 / 3850
   M5              417185        107572           25.79%             2 /  6 / 2069
   M6              427275        150539           35.23%            10 /  2 / 7938
   M7              524687         65677           12.52%             2 /  9 / 7929
   Total          2774374       1138520           41.04%            33 / 27 / 24413
   [INFO GRT-0018] Total wirelength: 839218 um

The layout picture of P17b's clock tree database is ``runs/p17b_clock_tree.png``
(strip at the south, merge band at the north, the heap's column with its six SRAMs
at the east).

M6's resource rose from 255,042 to 427,275 and the overflow fell from 115,999 to
24,413, but the route still ended in congestion, again along the strip and the
south edge of tiles 3 to 7 (x 100 to 260 um, y 0 to 40 um), with 9,384 of its
24,280 units in places of no capacity. Row by row of 1 um, the strip's rows (y 0
to 8 um) hold some 800 to 1,050 units of horizontal overflow each, and the rows at
the tiles' south pins (y 8 to 10 um) some 1,100 units each of vertical overflow
where there is no capacity. The nets named there are, by count of entries, the
feeders' score registers into the tiles' pins (7,121), the threshold and score
ports of the banks, and heap level 6's flag registers and their gated clock nets
in the strip.

Where the top stands
====================

The top of release 1.1 with the mended RTL still has no routed database. What P17
changed holds: the strip's hold cells fell from 4,255 (310 um2) to 1,412 (144 um2)
and the clock tree stage legalizes at the default displacement; the tile row now
carries horizontal wires on M6, and the first global route's overflow fell to a
fifth. What is left is the south half of the top: the placer fills the strip with
heap logic that has no place in the east column (the design stands at 62.2% of the
free core), and the strip's horizontal tracks and the tiles' south pin strips take
the rest. The next build needs the heap's cells kept in the east column, or fewer
cells in the merge nodes, whose mended logic doubled the merge tree, before its
clock tree and global route are run again.

What was not run: detailed routing, extraction, the timing ECO with its
incremental guides and the two-pass hold repair, the last ECO, the top's sign-off,
flat timing, the views' agreement checks and the top's hand-off views, all on a top that
reached no routed database. The tile was not built again: its databases and views
are P16t's, and only its LEF's obstructions on M6 changed. The tile's sign-off
configuration names no LEF of its views, so P16t stands. The read-back check of
the hand-off views (``flow/handoff_check_views.tcl``, run by hand on the new views)
passed: the LEF and the views at SS, TT and FF link, with 219 signal pins, supply
pins on M6 and an obstruction on every layer up to M6. The top's sign-off reads the
tile's LEF, and no top sign-off ran on it.
