.. ---------------------------------------------------------------------------
.. p20_closure.rst : run record of P20, the top's clock groups and hold cells
.. ---------------------------------------------------------------------------

=============================================================
Run P20: clock groups by slack, and hold cells off long paths
=============================================================

Run P19c left the top of release 1.1 routed at -60.3 ps of setup, and its timing
ECO stopped on GRT-0703. P20 read P19c's routed paths, ran the ECO through on
P19c's database (P19d to P19f), and built the top again from its clock tree stage
on P19c's placement (P20a to P20c), on P18t's final tile views. Commits
``bc768d6`` (clock tree), ``c96edd7`` (hold repair) and ``ef6f55a`` (timing ECO).

P19c's routed paths
===================

Read on P19c's extraction (13_final), functional mode, SS:

- The 92 head register bits of merge leaves 0 and 1 (-60.3 ps) were clocked from a
  leaf buffer in the merge band, at y = 108 um, that hung on the feeder strip's
  branch 100 um south of it, behind four leaf delays: each bank's feeder reset
  register stands in the merge band on that leaf, and the clock tree stage moved
  every ungated leaf of a feeder register onto the strip's branch. Leaf 0's heads
  were clocked at 362 ps, its output register, which launches into them, at 516 ps.
  At zero skew the path has 94 ps of slack.
- Heap level 1's node registers (-32.7 ps) are written from the stage registers
  behind ``g_stage[1]``'s gate (512.8 ps), while the nodes' own gates hang one tree
  buffer higher (407 ps): 67 ps of skew on a path that meets timing at zero skew by
  34 ps.
- Leaf 0's output register into itself (-41.7 ps) and the middle nodes' output
  registers (-35.6 ps) are paths inside one clock group, slow in their logic and
  wires.

Of the 207 clock gate groups of ``core_clk`` with registers on that database, the
registers behind them stood from 48.0 ps before to 72.5 ps after the mean of the
1,305 ungated registers (mean arrival at SS of each group against that mean).

The clock tree stage
====================

Two changes (commit ``bc768d6``):

- The strip's branch takes a leaf only if the leaf stands in the strip. In P20b's
  clock tree the branch has 27 leaves, all within 6.2 um of the core's south edge
  (P19c: 36, four of them at y = 108 um).
- ``flow/clock_skew.tcl`` moves register groups (the flops behind one clock gate,
  or on one ungated leaf that drives flops alone; not the strip's, and none with
  a port register) by their setup slack over paths between groups: later by a
  delay buffer ahead of the group's pin, earlier onto the input net of the buffer
  that drives it, one step a round, four rounds, at most three steps a group.

.. table:: Clock tree stage, from P19c's placement (functional, SS, placement parasitics)

   ====================================  ============  ============  ============  ============
   Figure                                P19c          P20a          P20b          P20c
   ====================================  ============  ============  ============  ============
   Group moves                           none          354           99            99
   Hold bound on moves                                 none          5 ps          5 ps
   Setup repair, start                   -140.3        -116.8        -122.4        -122.4
   Setup repair, end                     -51.6         -36.0         -47.2         -47.2
   Same, TNS (endpoints)                 -807 (159)    -233 (14)     -497 (46)     -497 (46)
   Delay cells' setup margin             120 ps        120 ps        170 ps        120 ps
   Nets kept from the hold repair        none          none          none          25,002
   Scan inputs given buffers                                                       1,011
   Hold cells, HB4xp67 and BUFx2         3,460, 0      3,924, 1      3,531, 8      2,781, 44
   Hold at the stage's end (FF)          -2.7          -2.7          -2.7          -32.1
   Stage's end, worst functional path    -186.2        -230.5        -199.5        -45.4
   ====================================  ============  ============  ============  ============

P20a moved 331 groups later and 23 earlier. P20c's second hold pass kept 10,170 nets
from the buffers; its hold repair left 27 endpoints, the worst heap level 4's SRAM
read address (-31.9 ps at the repair's end, -32.1 ps in the stage report), where
every net of the short path is kept. At P20c's
stage end 72 endpoints stand below zero, all in the merge nodes' output registers:
22 of the middle nodes' (-45.4 ps) and 50 of the leaves' (-13.4 ps), paths inside
one clock group.

The stage's end is read on its database after the hold repair with placement
parasitics (``flow/cts_top.tcl`` reports the repair's own end, before hold).

Hold cells on long paths
========================

P20a's moves, without a bound on hold, took 331 groups later, and the hold repair
that followed padded the short paths into them. Its worst path, heap level 2's
``write_node`` into level 3's pending gate, ran through an HB4xp67 of 203.7 ps at
SS (10.6 fF, 189 ps of slew). With a 5 ps bound on the hold slack of paths between
groups (P20b) 99 groups moved, but the same path ended at -199.5 ps through an
HB4xp67 of 199.5 ps, after the write_node register and ahead of both its scan
neighbour's input and the inverter on the long path, though the delay cells' setup
margin had been raised to 170 ps for that run. P19c's stage had left one such cell
(-186.2 ps).

The cause is in the resizer's hold repair, as its source reads: on a driver's net it
takes the best setup slack among the loads that need hold, and it takes a change
back only where the design's worst setup slack falls, which the scan enable's paths
hold at about -400 ps while ``scan_en`` is free, as it is for the hold repair. A
scan input that needs hold and a gate of a long path on one net then share the
cell. The repair now sets ``dont_touch`` on the nets whose driver has less
functional setup slack at SS than the most the pass's cell adds there (215 ps for
the delay cells, 60 ps for BUFx2), and first gives each scan input on such a net
that needs hold a BUFx2 of its own (commit ``c96edd7``). A trial on P19c's clock
tree database with a 20 ps hold margin kept 24,871 nets from the delay cells and
split 1,620 scan inputs; setup at SS stayed at -186.2 ps (the cell already there)
and hold came to +12.1 ps at FF. P20c is the clock tree stage with that repair.

The timing ECO on P19c's database
=================================

The ECO's removal of surplus hold buffers now edits the database (the loads join the
buffer's input net), as the removal of the tree's delay buffers did, in place of the
resizer's ``remove_buffers``, which stops inside the incremental global route on
GRT-0703 (P12c, P19c). All three runs start from P19c's Vt database.

- P19d: 8 register-tree delay buffers (282 registers) and 51 hold buffers out;
  3,055 delay cells in under the 10 ps hold margin; the design repair on the new
  guides' global routes stopped on RSZ-0074 (a rebuffered net whose route reached
  one of its two pins).
- P19e: without the delay-buffer step (the clock tree stage now sets late groups
  by design) and without the repair on the new guides (the last ECO rounds repair
  the routed result's extraction): 47 hold buffers out, 3,055 delay cells in, setup
  -115.7 ps on extracted parasitics and estimates of the new nets; detailed route 0
  violations after seven iterations (29 min, 8 threads), 363,560 um; extracted,
  -211.4 ps of setup at SS (TNS -10,296 ps) and +4.0 ps of hold at FF. The misses
  are heap paths through the new delay cells (level 3's pending gate, level 4's
  ``pending_hit``, level 2's ``pending_pick``, level 4's SRAM read address), the
  repair's load merge above.

- P19f: the ECO with the hold repair of commit ``c96edd7``: 47 hold buffers out,
  25,372 nets kept from the delay cells and 10,464 from the buffers, 528 scan
  inputs split, 2,471 delay cells and 154 buffers in (P19e: 3,055 and 19); -26.3
  ps of setup on extracted parasitics and estimates; detailed route 0 violations.
  Its extraction (``flow/extract.tcl`` by hand, the checkout's make stamps having
  been cleared) read:

.. code-block:: text

   routed, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -31.8      -1405.4         14.1          0.0
   FF              218.7          0.0        -23.4        -26.7

P19f's setup misses are the middle nodes' output registers (20 endpoints, -31.8 ps),
the leaves' output registers (17, -23.3 ps) and heads (61, -22.3 ps), heap level
1's nodes (66, -17.2 ps), the heap's bypass key (3, -8.5 ps) and the middle nodes'
heads (5, -2.4 ps), with two slew misses of 321 ps. Its two hold misses are heap
level 4's SRAM read address bit 1 on both sides (-23.4 and -3.3 ps at FF), whose
short paths have every net kept.

The last ECO on P19f
====================

The last ECO's hold repair now keeps off the nets of drivers with less than 60 ps
(commit ``df19242``). P19f's first round (by hand, as above) kept 10,367 nets,
repaired setup to -16.4 ps on estimates and inserted no hold buffer, since both
hold misses have every net kept. Its detailed route stopped on a pin without an
access point (DRT-1231, a feeder register's scan enable), and the retry, which
destroys the wires of every net of that cell, left 562 violations (269 shorts, 218
end-of-line keep-outs, 34 spacing), 312 of them in the merge band (y above 100
um), so the round failed. Its DRC report was read for types and places only.

P20c: routed
============

P20c (commits ``bc768d6`` and ``c96edd7``, built with ``make top-final`` in a
checkout of its own on P19c's placement) routed with 0 violations after seven
iterations (20,329, 3,059, 2,284, 86, 12, 6, 0; 19.7 minutes on eight threads) on
354,118 um of wire. The global route had no overflow; its repair rounds read -83.0
and -73.2 ps (TNS -6,766 ps), hold -39.0 ps at FF, on 452,325 um, with five slew
misses to 362 ps at the banks' threshold registers. Extracted:

.. code-block:: text

   routed, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -75.6      -5952.3        -36.8      -2345.4
   FF              229.6          0.0        -56.3      -9460.8

No heap path misses setup (P19c: heap level 1's nodes at -32.7 ps, the bypass key
at -23.4 ps). The misses are the merge nodes': the middle nodes' output registers
(34 endpoints, -75.6 ps), launched from ``out_valid`` on the ungated tree at 454.7
ps into the output registers behind their gate at 424.6 ps; the leaves' heads (97
endpoints, -75.5 ps), whose leaf stood at 410 ps against 499.7 ps at leaf 0's
output register; and the leaves' output registers (39, -21.1 ps); seven slew
misses to 384 ps. Hold is repaired by the timing ECO, which the top's flow leaves
it to: the global route stage does not repair hold at the top.

P20c's Vt recovery took 35 minutes. Its timing ECO (26 minutes) moved the tile
branch 17 ps later (the tiles' registers had come 21.5 ps early), took out 70 hold
buffers, kept 25,074 and 10,234 nets from its two hold passes, split 321 scan inputs
and put in 2,862 delay cells and 173 buffers, and routed every signal net again
with 0 violations. Its extraction, read by the last ECO's first round:

.. code-block:: text

   Routed and extracted, before the stage, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -98.7      -5119.1         -4.0         -4.7
   FF              234.7          0.0        -24.5        -26.8

Setup fell from -75.5 to -98.7 ps, the misses now led by middle node 0's output
registers (-46 to -99 ps over more than 20 bits). Their paths were not read: the
ECO's repairs, its tile branch delay and its full reroute of the signal nets are
the changes that could have moved them. Eight hold endpoints stand
under 5 ps, the worst the same SRAM read address (-24.5 ps).

P20c's first last ECO round kept 9,261 nets from its hold repair and then failed
as P19f's had: its detailed route stopped on a pin without an access point
(DRT-1231, the scan enable of bank 3's ``feed_score[20]`` register), and the retry
went from 1,909 violations to 708 after four iterations and stayed there (343
shorts, 287 end-of-line keep-outs), 662 of them in the merge band (y above 100
um). The stage failed after 33 minutes.

P20d: a looser hold bound
=========================

At the 5 ps bound the leaves that clock the merge leaves' heads, at -111 to -139 ps
of capture slack before the stage's repair and 32 to 40 ps of hold, moved one to
three steps of 24 to 30 ps (most of them one), since a further step would have left
less hold than the bound. With the hold repair off the setup-critical nets, the
bound now lets a move leave up to 30 ps of hold to the repair, in six rounds of at
most five steps a group (commit ``26334fc``). P20d is the clock tree stage of that
commit on P19c's placement:

.. table:: Clock tree stage, P20c and P20d (functional, SS, placement parasitics)

   ====================================  ============  ============
   Figure                                P20c          P20d
   ====================================  ============  ============
   Group moves (earlier among them)      99            394 (27)
   Setup repair, start                   -122.4        -116.8
   Setup repair, end                     -47.2         -47.1
   Same, TNS (endpoints)                 -497 (46)     -384 (19)
   Nets kept from the delay cells        25,002        25,178
   Nets kept from the buffers            10,170        9,949
   Scan inputs given buffers             1,011         876
   Hold cells, HB4xp67 and BUFx2         2,781, 44     3,214, 40
   Hold at the stage's end (FF)          -32.1         -31.4
   Stage's end, worst functional path    -45.4         -44.5
   Endpoints below zero at the end       72            19
   Leaves' output registers, worst       -13.4         +4.1
   Leaves' heads, worst                  +4.2          +4.5
   ====================================  ============  ============

At P20d's stage end the only setup misses are 19 of the middle nodes' output
registers. Its global route had no overflow, and its repair rounds went from -92.2
ps to -38.2 and -22.0 ps (TNS -409 ps), hold -33.0 ps at FF, on 452,587 um, with six
slew misses to 362 ps (the banks' threshold registers' bit 11 and tile 6's reset
input), against P20c's -73.2 ps (TNS -6,766 ps).

P20d routed with 0 violations after seven iterations (19,924, 2,890, 2,324, 53, 6,
6, 0; 22.5 minutes on eight threads) on 353,847 um of wire. Extracted:

.. code-block:: text

   routed, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -42.6       -853.0        -32.0      -2146.5
   FF              220.3          0.0        -49.8      -8187.2

This is the best routed top of release 1.1 before its ECO (P19c: -60.3 ps, TNS
-6,892 ps; P20c: -75.6 ps, -5,952 ps). The setup misses: the middle nodes' output
registers (33 endpoints, -42.6 ps), the leaves' heads (35, -16.7 ps), the middle
nodes' heads (8, -14.0 ps), two tiles' ``out_ready`` inputs (-12.9 ps), two SRAM
read address pins of heap level 4 (-7.6 ps), a middle node's ``head_stale`` (-5.8
ps) and level 3's pending gate enable (-2.9 ps); five slew misses to 350 ps. Hold
is left to the timing ECO. The picture of the routed top is ``p20d_route.png``.
P20d's Vt recovery, timing ECO and last ECO rounds were started in its checkout
(``make top-last-eco``).

Not run
=======

The last ECO rounds to their end (P19f's and P20c's first rounds failed in their
detailed route), P20d's Vt recovery and timing
ECO (running when this record was written), the top's sign-off, flat timing, the agreement checks and the hand-off views.
The paths of P20c's ECO result were not read. ``make signoff`` from a clean
checkout. No rerun of the bench or function checks: this run changed no RTL.
