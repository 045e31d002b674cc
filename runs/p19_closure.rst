.. ---------------------------------------------------------------------------
.. p19_closure.rst : run record of P19, the top's first routes on the new tree
.. ---------------------------------------------------------------------------

=================================================================
Run P19: the merge node's pick off its gates, and the top routed
=================================================================

Run P18 left the top of the credit-based merge tree at -123.3 ps after its clock tree
stage, on the merge nodes' clock gate enables, and its first global route stopped on
155 units of overflow in the feeder strip, at the tiles' south pins and over the tile
row. P19 shortened the node's compare-and-pop, walked the scan chains by row bands,
and built the top three times from synthesis (P19a to P19c) on P18t's final tile
views. P19b is the first top of release 1.1 to route: 0 violations in detailed
routing, -114.1 ps of setup after extraction.

The merge node
==============

The clock tree stage's worst paths ran from the credit ahead (the downstream input's
registered ready, across the merge band) through eligibility, the front multiplexer,
the upper-byte compare, the pick and the removal into the enables of the heads' and
slots' clock gates, about 20 cells. A gate's enable is due at its clock pin less its
setup time (65 to 67 ps for ICGx1), and that pin stood about 100 ps ahead of the
registers behind the gate, since the tree balances the registers and not the gates.
In P18c's database the launching ``out_valid`` of middle node 0 stood at 580.8 ps
and its head gate's clock pin at 302.4 ps.

The node now compares every pair of candidates (the head and the two slots of each
input, nine pairs) from the registers at the start of the cycle, and the fronts only
select among the results; the sent entry is one and-or over the six candidates;
eligibility reads ``out_valid`` where it read ``transfer``, which for the output
register's own query is the same; and a slot's gate opens whenever the input offers
an entry while the head is in use, the slot becoming valid as before (commit
``f4e985a``). In P19b the heads' gates were still the worst endpoints (-96.3 ps
after the clock tree stage's repair), so the head now loads through an enable, a
multiplexer ahead of each of its 43 flops, and a slot's gate no longer waits on the
credit's multiplexer by query (commit ``7dab21d``). Neither change moves a cycle:
all twelve bench runs of seed 1 give output identical to that of ``5f31a2b``
(``diff`` of the runs' output, less paths and run times), and the function checks
pass at ``f4e985a`` with the figures of ``a61f075`` (workload 46.49, fills 0.958
and 1.000, mutants 93.3% and 100%, the same two survivors).

At ``7dab21d`` the mutant draw changed with the netlist and left a survivor in one
tile's block buffer (bank 3's ``previous_valid`` mutated, so that the tile no longer
sent blocks of two queries by turns), which no result check sees. The ``single``
run now holds the directed fills to 0.95 and, on every bank, counts the insertions
of a filling query that come before another query's beat sent behind five of its
blocks (bound 11; 8 on every bank). In the sign-off's own mutant bench the mutant
gave 16 there (``5c46eac`` had first bounded the case's latency, which the mutant
met exactly). At ``4f0922b`` the function checks pass with 96.7% of all and 100% of
the control mutants caught, and the relay's reset value as the one survivor.

.. table:: The merge tree alone (synthesis and SS timing with ideal clocks, no repair)

   ==========================  =================  =================
   Figure                      ``5f31a2b``        ``f4e985a``
   ==========================  =================  =================
   Area                        2,156.3 um2        2,093.0 um2
   Worst setup                 -414.9 ps          -124.5 ps
   Total negative slack        -85,222 ps         -8,091 ps
   ==========================  =================  =================

Scan order
==========

Each chain's flops had been cut into upright strips by x and walked by height alone,
so that in the feeder strip, which is 6.48 um tall over a strip width of about
25 um, the chain crossed that width between most neighbours. In P18c's clock tree
database scan nets made 28,121 of the 63,725 um of wire (half-perimeter) inside the
strip, and 571 of them were over 20 um. Of seven nets read from P18c's overflow in
the strip and at the tiles' south edges, where the router had spilled into gcells
without capacity, six were scan nets between banks. Each strip is now walked row band (1.08 um) by row band, across and
back (``flow/scan_stitch_top.tcl``). At P19a's scan stitch the scan nets came to
51,172 um in all (89,379 um in P18c), 5,737 um in the strip and 26 over 20 um.

P19a: the relay over a tile
===========================

P19a (commit ``f4e985a``) placed at -128.8 ps, on the threshold relay's
``relay_query_abort`` into the merge nodes' ``aborted`` registers. The first global
pass had left the 27 registers that feed the relay at (136.9, 12.7) um on average,
over tile 4, and the relay, placed at their x halfway up the core, ended in the merge
band there; its abort wires ran down to the strip, east to the heap's column and
back. The run was stopped in its clock tree stage. The relay's x is now at least a
channel east of the tile row (commit ``e504722``).

P19b: first detailed route
==========================

P19b is commit ``e504722`` (the merge node of ``f4e985a``). Its relay stood at
(267.2, 57.7) um.

.. code-block:: text

   functional mode (9_place.rpt)
   worst slack max -60.0
   tns max -9343.7

The worst placed paths were the heap's: level 4's SRAM read data into level 5's
``recent_hit`` (-60.0 ps), the beat counters behind ``east_reset`` (-59.2 ps) and
level 1's ``node_write_node`` (-46.1 ps). The clock tree stage began its repair at
-185.0 ps and ended it at -96.3 ps, on the merge heads' gates, with 3,726 hold cells
(3,706 HB4xp67_ASAP7_75t_R); the port registers stood 68.9 ps off the mean at SS.
35 hold cells stood on paths below zero setup, 28 of them below -50 ps: on the
heap flags' path a 123 ps HB4xp67 at the launching register (-101.5 ps), on a
pending pick one of 165 ps (-124.7 ps), and two of 172 and 148 ps between
``res_ready`` and ``res_id`` (-161.4 ps). The repair weighs a cell's delay at the
hold corner (45 ps for HB4xp67 at FF) against the setup slack.

The first global route had no overflow after three congestion iterations, where
P18c's had stopped on 155 units after 30.

.. code-block:: text

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         410787    194199      47.27%            0 /  0 /  0
   M4         438135    179040      40.86%            0 /  0 /  0
   M6         427918     58373      13.64%            0 /  0 /  0
   M7         523988      1207       0.23%            0 /  0 /  0
   Total     2779422    687535      24.74%            0 /  0 /  0

Its repair rounds went from -172.6 ps to -137.1 and -146.6 ps, with hold from -18.8
to -69.8 ps at FF (TNS -6,274.6 ps), on 506,668 um of wire. Detailed routing,
started by hand on that database outside make (since the RTL of ``7dab21d`` had
already changed the stages ahead of it), ended with 0 violations after seven
iterations (20,741, 3,018, 2,450, 90, 5, 5, 0) in 27.5 minutes on eight threads,
on 408,385 um of wire and 600,855 vias. Its extraction (``flow/final.tcl``, by
hand) then read, with scan_en held at 0:

.. code-block:: text

   routed, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS             -114.1      -4293.8        -64.4       -432.2
   FF              234.2          0.0        -56.7      -5593.6

The setup misses are the merge middle node 0's (head gate -114.1 ps, output gate
-91.2 ps, 40 output register bits to -84.9 ps) and the heap's flags (71 endpoints to
-32.9 ps). P19b's timing ECO was not run, since P19c carries the head change.

P19c: the head through an enable
================================

P19c is commit ``2382067``: the merge node of ``7dab21d`` and the top's hold repair
keeping 120 ps of setup slack with the delay cells and 25 ps with buffers, for the
spread between a cell's delay at FF and at SS. It was built in a checkout of its own
(``make top-final``).

.. table:: Top, P18c to P19c (functional: setup at SS, hold the worse of SS and FF)

   ===================================  ==================  ==================  ==================
   Figure                               P18c                P19b                P19c
   ===================================  ==================  ==================  ==================
   Cells after synthesis                38,882              38,281              39,247
   Floorplan utilization with scan      43.0%               42.8%               43.3%
   Placement, worst and TNS             -45.8, -977.4       -60.0, -9,343.7     -38.6, -2,174.3
   Strip cells of no bank set           55                  108                 62
   Clock tree, repair's end             -123.3              -96.3               -51.6
   Hold cells, clock tree stage         3,620               3,726               3,460
   Port registers off mean, SS          66.8 ps             68.9 ps             34.2 ps
   First global route, overflow         155 (stopped)       0                   0
   Global route, final                                      -146.6 / -69.8      -61.7 / -54.1
   Wire after global route                                  506,668 um          445,533 um
   Detailed route violations                                0                   0
   Routed and extracted                                     -114.1 / -64.4      -60.3 / -38.6
   ===================================  ==================  ==================  ==================

P19c's clock tree stage left 5 hold cells on paths below zero setup, the worst a
200 ps HB4xp67 behind level 2's ``write_node`` on a path to level 3's pending gate
(-186.2 ps on placement parasitics after the stage), whose two loads, a scan input
and the path's inverter, both needed it for hold (38.5 and 49.1 ps of hold slack
with it). The setup margin of the hold repair is therefore not read against the
slow corner's delay alone, and such a net needs its hold delay moved past the
branch.

P19c's detailed route ended with 0 violations after seven iterations (20,531,
2,901, 2,244, 41, 4, 4, 0) in 27.4 minutes, on 356,334 um of wire and 585,632 vias.
Its extraction read:

.. code-block:: text

   routed, scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -60.3      -6892.2        -37.9       -354.9
   FF              211.7          0.0        -38.6      -3116.6

The setup misses lie in the merge leaves (92 head register bits to -60.3 ps, 40
output register bits to -41.7 ps), the middle nodes' output registers (-35.6 ps) and
heap level 1's nodes (212 bits to -32.7 ps), with three slew misses (worst 355 ps
against 320 ps). The picture of the routed top is ``p19c_route.png``. The worst path at the global route ran from leaf 0's output
register, behind its clock gate at 512.7 ps, into the leaf's head registers, whose
leaf buffer of the ungated tree stood at 420.0 ps: 93 ps of the miss is skew between
a gated branch and a free one, which the tree builder balances only coarsely.

P19c's Vt recovery (``make top-eco`` in its checkout, 56 minutes) swapped 6,594
cells to RVT (RVT 19.3% to 32.0%, SLVT 5.0% to 4.7%, 0 undone) and held setup at
its floor (-60.2 ps). The timing ECO that followed took out eight delay buffers of
the register tree (4 to 91 registers each, 36 to 66 ps late) and then stopped at its
first removal of a surplus hold buffer, inside the incremental global route that
keeps the other nets' guides (commit ``2a5dcef``):

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_top.tcl, 190 GRT-0703

This is P12c's stop: the router's incremental mode, opened on a routed database,
cannot rebuild the net that a removed buffer leaves. The stage has not run through
since its incremental guides went in.

Not run
=======

The timing ECO through to its end, the last ECO and the top's sign-off, flat
timing, the agreement checks and the hand-off views, on either database. P19b's Vt
recovery and ECO. ``make signoff`` from a clean checkout.
