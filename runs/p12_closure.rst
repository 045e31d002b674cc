.. ---------------------------------------------------------------------------
.. p12_closure.rst : run record of P12, the merge root's placement and the last ECO
.. ---------------------------------------------------------------------------

====================================================
Run P12: the merge root's placement and the last ECO
====================================================

P11g left the top at -237.7 ps of setup at SS, every miss at the merge root's
outputs, -2.1 ps of hold at FF and seven pins over the slew limit. P12 tried two
placements of the root's output (P12a, P12b), one ECO that keeps the global
routes (P12c), and a stage after the ECO that mends the last misses on the routed
database and routes only the nets that it changes (P12d to P12g). P12d to P12g ran
on P11g's databases, in a checkout of the flow with that stage added, by hand
stage by stage with the stage's own command lines; their sign-off ran with an
``--out`` of its own.

The cause in P11g
=================

The cand registers are the merge root's output register: synthesis names them
after the nets that they drive. With the root's output gate they close its
compare-and-pop loop (``cand_valid`` into the pop and the gate's enable). In
P11g's placement they stood in the east column (x 267 to 270 um), beside the
four query abort registers, which synthesis merged from all seven merge nodes
into one copy named after leaf 0 and which the placer drew to the query control
in the column; the root's input registers and compare stood in the merge band at
x 185 to 237 um. The worst path ran from an abort register 50 um west into the
compare and back::

   u_merge.g_leaf[0].u_node.aborted[0] (268, 98) -> place5851 (220, 111)
   -> compare (198 to 222, 107 to 110) -> _41695_ OA21x2 (217, 107)
   -> wire19773 (278, 57) -> wire19772 (263, 6) -> cand_score[0] (270, 98)

Extracted before the ECO this read -36.8 ps. The ECO's global route, which routes
every signal net again, sent the compare's 41.7 fF output net south through the
column to the strip and back (the two repeaters that design repair then put on
it stand at y 57 and y 6 um), and the capture clock at the root's output gate
arrived 109 ps before the abort register's, read early against late: -237.7 ps at
sign-off. The paths from the cand registers into the
heap kept 405 ps (STA on P11g's final database, SS).

Regions
=======

The feeder regions of P9d are regions without a group. This placer version
places a region's cells only through a group, so those regions have constrained
nothing since P9d: in P11g's final database 60 of their 1,269 cells stand
outside their boxes, bank 0's merged registers up to 249.5 um away and bank 4's
cells up to 95.4 um (read from the database's regions by a probe script). Port
register skew and the tiles' input setup pass without them (P11g). With a group
the placer diverged::

   [INFO GPL-0015] Region area:                   512.047 um^2
   [INFO GPL-0017] Fixed instances area:         1474.096 um^2
   [INFO GPL-0019] Utilization:                   -10.421 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

so the placement trials below hold the cells by placing twice: the cells' places
from a first placement are scaled into the target span in their own order and
held there while the design is placed again round them, then freed for
legalization and repair.

P12a: the root over tile 7
==========================

The root's cells, the cand registers and the abort registers were held in the
merge band over tile 7 and 10 um of the column's top (x 233.1 to 277.2 um). At
placement the root's paths left the worst list (functional worst -20.5 ps at a
heap path, against -14.3 ps in P11g), but the global route overflowed there::

   M2   414984   199064   47.97%   2 /  0 / 51
   M4   436441   176023   40.33%   3 /  0 / 60
   M6   255042    44007   17.25%   2 /  0 / 28
   [ERROR GRT-0116] Global routing finished with congestion.

all of it at x 250 to 261 um, y 103 to 117 um, where the root met leaf 3, middle
node 1 and tile 7's output pins in a band that tile 7 blocks below M6.

P12b: the root's output follows the root
========================================

The cand registers (not ``cand_ready``, which the heap computes), the output gate
and the abort registers were held in the span of the root's own cells from the
first placement (x 185.5 to 237.9 um). Placement read -15.7 ps (a heap path), the
global route had no overflow, and the root's paths left the worst list. The
reset register of the column, ``east_reset``, whose synchronous reset reaches the
moved registers and the whole heap, moved with them into the band (x 173 um), and
its net into the column came back from the global route with repeaters at
x 278 um, y 62 and 42 um, 460 ps of slew at the first::

   After repair round 2, scan_en held at 0
   SS             -104.7      -9868.1        -31.7      -1272.1

Extracted before its ECO, P12b read -148.7 ps on that path (P11g -36.8 ps).

P12c: an ECO that keeps the global routes
=========================================

The ECO was run on P11g's databases with the global router following its edits
(``global_route -start_incremental`` before them), so that only changed nets would
be routed globally again. The first hold buffer that it took out stopped it::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The ECO still routes every signal net again.

P12d to P12g: the last ECO
==========================

A stage after the net renaming reads the routed database with an extraction
written in a session of its own (extraction drops the router's patches from the
database in memory), repairs slew and capacitance, setup under a margin and hold
under 5 ps, legalizes only the cells that the repair adds or resizes, and routes
only the nets whose pins changed or moved, inside guides from an incremental
global route; every other wire stays. On a pin without access (DRT-1231) it would
destroy the wires of that cell's nets and route again, up to three attempts.

P12d (hold only, on P11g's database): 43 hold buffers, 86 nets routed again, one
detailed route with no violation, 19.5 minutes; its own check read hold at FF from
-2.1 to +5.0 ps and setup unchanged, on its in-session extraction alone (see
P12f); the final outputs were not run on it.

P12e (slew, setup to 0 ps and hold): 7 repeaters, 91 cells resized (80 of them a
Vt swap to LVT), one cell cloned, 43 hold buffers; 130 nets routed again. The
stage's own check read +0.5 ps at SS, the final outputs -8.3 ps.

P12f (setup to 10 ps): 127 cells resized (106 Vt swaps), 151 nets routed again;
the stage's check +10.0 ps, the final outputs -8.8 ps, now at a level-4 SRAM's
read into ``g_level[3]``'s ``pending_pick``. The stage's check read the in-session
extraction alone; it now writes it and reads it into each corner as the final
outputs do. The stage runs in two rounds, each from an extraction of its own.

P12g, the second round on P12f's database, stopped in the resizer::

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

and the stage leaves buffer removal to the timing ECO (``-skip_buffer_removal``).

P12h: two rounds, and sign-off
==============================

Both rounds ran again from P11g's net-renamed database with the stage as committed
in ``e92d4f6`` (its comments were worded afterwards, its commands not), at four
threads, in a checkout of that flow whose build folder holds P11g's databases; each
command was the stage's own command line, run by hand, since that build folder had
no stamps of the earlier stages.

.. table:: P12h, the last ECO on P11g's database (SS setup and FF hold in functional mode)

   ===========================  =========  =========  =========  ==========
   Point                        setup ps   TNS ps     hold ps    slew pins
   ===========================  =========  =========  =========  ==========
   before (P11g's sign-off)     -237.7     -3,783.8   -2.1       7
   after round 1                -8.8       -31.9      +4.9       0
   after round 2                +0.8       0.0        +5.0       0
   sign-off                     +0.8       0.0        +5.0       0
   ===========================  =========  =========  =========  ==========

Round 1 added 7 repeaters, resized 127 cells (21 up, 106 Vt swaps to LVT), cloned
one, added 43 hold buffers and routed 151 nets again; round 2 swapped 32 cells and
added 5 hold buffers (23 nets). Each detailed route ended with no violation in one
attempt (round 1: 1,226 violations after the first pass, none after the sixth;
round 2: 262, none after the fourth).
The two rounds, the extraction between them and the final outputs took 41 minutes.

The sign-off (``signoff run signoff/tks_top.toml -j 8 --record``)::

   SIGNOFF PASS tks_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and with ``--release`` (``-j 7``, an ``--out`` of its own)::

   SIGNOFF PASS tks_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a checkout outside the project's own folder. A first
run before the pending rows of slack and electrical were taken out failed only on
those rows (nothing failed under them) and on ``record``.

.. table:: P12h, sign-off figures of the top

   ===================  ==================================================
   Check                Figure
   ===================  ==================================================
   setup, func          +0.8 ps SS, +157.6 ps TT, +223.6 ps FF
   setup, shift         +4,482.7 ps SS, +4,633.2 ps TT, +4,718.7 ps FF
   hold, both modes     +16.3 ps SS, +13.3 ps TT, +5.0 ps FF
   slew, capacitance    no pin over; worst slew 0.3195 ns (limit 0.32 ns)
   IR drop              1.34% VDD, 1.72% VSS (limit 2.0%)
   port register skew   41.3 ps SS, 37.6 ps TT (limit 45.5 ps)
   DRC, routing, LVS    pass, 0 router violations, pass
   power                64.9 mW
   ===================  ==================================================

The worst setup path at SS runs from the level-4 SRAM's read clock, on a leaf of
the register tree 512 ps into the tree, through the heap's compare into level 3's
``pending_pick``; its capture register's clock arrives 111 ps earlier. Worst paths of
each mode and corner are in ``p12h_paths.txt``.

The project's own checks on P12h's final netlists and sign-off outputs (run by hand
as ``scripts/signoff.sh`` runs them after its build and sign-off steps): bump check
and its failing case, scan flush of the tile (3 chains) and top (32 chains) and the
tile's failing case, reset X check of both levels and its failing case, ``make
vt-mix`` and its failing case, and flat timing in shift mode at SS and FF and in
functional mode at FF pass; flat timing in functional mode at SS fails::

   Error: flat_timing.tcl, 80 flat timing at SS in func fails: setup -2.6 ps, hold 16.3 ps
   g_bank[4].u_tile/u_filter.row_count[15]$_SDFFE_PP0P_/D  1232.83 1235.45   -2.61 (VIOLATED)

The path enters tile 4 at ``in_valid``, which the top reads at +10.0 ps through
the tile's view and flat timing at -2.6 ps. ``make view-agreement`` on P12h (func,
12.7 minutes at SS and 11.9 at FF)::

   compare_views: 437 pin checks within 100 ps of zero slack; largest difference setup -44.0 ps (g_bank[6].u_tile/out_ready), hold -23.3 ps (g_bank[1].u_tile/out_score[3])
   compare_views: 1635 pin checks within 100 ps of zero slack; largest difference setup +0.0 ps (), hold +15.3 ps (g_bank[6].u_tile/core_rst_n)

886 checks differ by more than 5 ps at FF (890 in P11g). At SS the views' setup
checks at the 24 tile input pins near zero slack read 7.5 to 13.0 ps above flat
timing, 12.6 ps at tile 4's ``in_valid``.

.. table:: P12h, Vt mix of the final netlists (make vt-mix)

   ======================  ======  ======  ======  =====================
   Level                   LVT     RVT     SLVT    leakage SS, uW
   ======================  ======  ======  ======  =====================
   tks_tile                67.0%   32.0%   1.0%    182.09 to 128.12
   tks_top                 62.4%   35.9%   1.7%    1,395.14 to 1,342.30
   block (8 tiles, top)    65.4%   33.4%   1.2%
   ======================  ======  ======  ======  =====================

The named paths meet at SS and FF after recovery: heap level 2 +18.8 ps, merge
compare-and-pop +30.5 ps, heap root compare +59.1 ps and threshold relay +18.7 ps of
setup at SS (P11g: -15.3, -100.3, +59.1 and +16.0 ps).

What was not run: ``make signoff`` as one command from a clean checkout on this
flow, and ``make handoff``.
