.. ---------------------------------------------------------------------------
.. p9_closure.rst : closure run of both levels
.. ---------------------------------------------------------------------------

================================
P9: closure run of both levels
================================

Both levels were built again from their committed sources, the tile first, at four
threads a stage (eight for the top's detailed routing and ECO). The SRAMs have a
typical view only, so the top's figures remain estimates.

P9a: tile rebuild
=================

The tile's assertions now wait for a first reset. With the assertions guarded the
tile's netlist changed although the guarded code is left out of synthesis. A
synthesis of the old RTL with one dead register added (a 4-bit counter that drives
nothing) changed it the same way, 8,776 to 8,789 cells, while an added comment line
left it identical. The cause is the order in which synthesis creates and numbers
cells, which ABC's mapping follows, not the assertions' content.

The tile's global route now repairs in rounds, as the top's does (one script for
both levels). Its first round met setup and left no slew or capacitance miss::

   round 1: functional setup 7.176481659852818 ps, 0 slew and capacitance misses

Every tile pin now keeps 5 ps of hold of its own (specification, section 9.3). The
tile signs off again, 26 checks passed, and its figures were recorded::

   SIGNOFF PASS tks_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Tile before and after (P8 and P9a)

   ======================  ============  ============
   Figure                  P8            P9a
   ======================  ============  ============
   Setup SS, func          +11.2 ps      +23.6 ps
   Hold FF                 +7.6 ps       +6.8 ps
   RVT, SLVT               32.0%, 0.6%   32.0%, 1.1%
   Cells (synthesis)       8,754         8,793
   Power                   1.11 mW       1.10 mW
   ======================  ============  ============

P9b: the tile's views
=====================

Flat timing had read tile 4's ``in_valid`` path 51 ps worse than the tile's view.
The path was read both ways on the P8 databases. Flat, the tile's internal data
path from the pin took 684.7 ps and its capture clock 210.7 ps, which with 23 ps of
setup gives a check of 497 ps at the pin; the view gave 447.1 ps. Timed alone with
its SDC, the tile gives 489.9 ps, and without the 5% derates exactly 447.1 ps::

   data 671.5 ps / 1.05 = 639.5 ps, clock 204.6 ps / 0.95 = 215.4 ps
   639.5 - 215.4 + 23.0 = 447.1 ps

So write_timing_model leaves the derates out of the check arcs, and the top derates
only cell delays. The views' setup and hold values at every input pin are now
computed again from the tile's own timing with the derates; without the derates the
same computation gives the writer's values to 0.00 ps at all 336 checks of the 168
input pins. Slew, which a view's single values cannot carry, moved the check by
12 ps (data slew 60 against 20 ps) and -9 ps (clock slew 89 against 40 ps).

``make view-agreement`` sets the slack through every tile pin, read through the
views and flat, side by side. On the P8 top with the new tile it gave::

   compare_views: 388 pin checks within 100 ps of zero slack; largest difference setup +14.2 ps (g_bank[4].u_tile/scan_in[1]), hold -33.7 ps (g_bank[0].u_tile/scan_in[2])

Setup at the data pins then agreed within 6 ps (``in_valid`` of tile 5: +4.0 ps).
Hold at the output pins read 10 to 12 ps lower flat than through the views, since a
view has one clock-to-output table, written from the late analysis. The top's ECO
therefore repairs hold with the tiles' arcs 4% earlier than the SDC's early derate.

P9c: the top's power grid
=========================

The power map of P8 (specification, section 6.1) puts 48.3 of 64.6 mW in the six
SRAMs, 8.05 mW each, and 51 mW in the east column. Grids were judged on the P8
database with its own grid replaced, by the sign-off command's ``power`` and ``ir``
checks alone; the tiles then counted with their Liberty power only (55.7 mW)::

   A: fail drop/VDD: 3.9933 %, fail drop/VSS: 4.1207 %
   B: fail drop/VDD: 3.9359 %, fail drop/VSS: 3.7979 %
   C: drop/VDD 1.9991 %, fail drop/VSS: 2.5057 %
   D: PASS  ir           2 of 2 items passed, 289 s

A spread M9 over the whole width (A) and aligned over both SRAM columns (B) moved
little, so the drop was not in M9. Twice the M7 straps and wider M8 and M9 (C) halved
it, and twice the M6 straps (D) met the limit. Grid D is the top's grid now; the
specification, section 6.2, gives it with the trials. The bump rows and the sign-off's
feed points come from ``floorplan/tks_top.supply`` through
``scripts/supply_bumps.py``, and ``make top-check-bumps`` holds every feed point to an
M9 strap of its rail (540 points), failing on a point moved 3 um off its strap.

P9d: feeder regions and the feeder clock branch
===============================================

The feeder's registers take the names of the nets that they drive, so the first
region by hierarchy held 5 cells a bank. The regions now take the feeder's own
instances, the bank's feed nets and its port registers, 155 cells a bank (184 for
bank 0, which holds the registers that synthesis merged across the banks).

The strip's 19 leaf buffers hang on a branch of their own (root, halves, quarters and
banks on equal wire). The first version joined the branch ahead of the register
tree's delay buffer, which then drove both roots at 148 ps of slew, and the strip came
69 ps early; the branch is now balanced last. Its mean then met the registers' mean
(408.2 against 412.8 ps at SS), but the port registers spread to 117.4 ps off the mean,
since the leaves of ungated registers lost the tree builder's delay buffers::

   core_clk port registers off mean, SS          117.4 ps over 1279

The ECO now puts delay buffers ahead of each early leaf until it is within half a
buffer; on the clock tree's database this took 52 buffers and left every leaf within
10 ps, except the five leaves over clock gates, which arrive 11 to 24 ps late.

P9e: the top's global route
===========================

Before repair the top read -402.9 ps of functional setup at SS and -20.1 ps of hold
at SS with both corners loaded. A trial global route of the clock tree's database at
SS alone read -170.0 ps, at a merge-root gate that drives 36 fF of unbuffered wire
into ``cand_id[12]`` (471 ps of slew), which design repair mends, and -63 ps at the
results' output register behind ``res_ready``. The first repair round took 65
minutes, most of it in hold repair, since every hold buffer is routed again
incrementally and the tiles' views now ask more hold at their input pins (at
``bank_id[0]``, rising, 74.1 ps against 65.6 ps at FF and 106.6 ps against 92.3 ps at
SS)::

   round 1: functional setup -19.048207531909153 ps, 0 slew and capacitance misses

.. table:: Top after the first repair round, functional mode (P9e)

   ======  ========  ==========  =======  ==========
   Corner  Setup     Setup TNS   Hold     Hold TNS
   ======  ========  ==========  =======  ==========
   SS      -19.0     -337.9      +1.9     0.0
   FF      +217.8    0.0         -6.4     -87.1
   ======  ========  ==========  =======  ==========

The second round's design repair stopped at once, and the stage with it::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37748_/Y' and net '_17980_' at grid (314925, 40755): found route to 1 pins, expected 2

A later round that stops so in design repair now ends the rounds and keeps the
previous round's result, and the report says so; the stage was run again. Since the
tile runs the same script, its stamps from global routing on are out of date, and
its next build repeats those stages (at a pinned thread count the result is the same).

The second attempt did not repeat the first. Its first round's hold repair found
527 endpoints, ran for 70 minutes, inserted one buffer, and the incremental route
that closes the round then ended in congestion::

   [INFO RSZ-0046] Found 527 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The two attempts ran the same round on the same database; they differ in what ran
beside them on the machine, so the stage does not repeat exactly at four threads,
and the cause of the congestion was not read. Hold repair at global route is the
stage's cost and risk here: the next attempt repairs setup and design at global
route, leaves hold to the ECO on the routed database, and reads the congestion map
of the failed route first.

Not run at this commit: the top's detailed route, ECO, final outputs and sign-off,
flat timing and the view agreement on the routed P9 top, the scan flush and the
reset X check on the new netlists, and ``make signoff`` as one command from a clean
checkout.
