.. ---------------------------------------------------------------------------
.. p8_top_route_eco.rst : top routing, Vt recovery, ECO and sign-off
.. ---------------------------------------------------------------------------

============================================
P8: top routing, Vt recovery, ECO, sign-off
============================================

Both levels were built again from their committed sources on a new machine, at
four threads a stage (eight for the top's detailed routing). The tile repeated
P7 exactly (setup +11.2 ps at SS, hold +7.6 ps at FF, RVT 32.0%, SIGNOFF PASS),
so its views, and with them every top stage, rest on the same tile as before.
The SRAMs have a typical view only, so the top's figures remain estimates.

P8a: global route with design repair in rounds
==============================================

In P6h the repair after global routing ran ``repair_design`` once, before the
timing repair. The nets that setup and hold repair then moved came back from the
incremental route with detours through the merge band, and were never repaired
again (merge root to ``cand_score``: 41 fF against 23 fF, 523 ps of slew). Setup
repair also ran with ``scan_en`` free and spent its passes on the enable's tree.

The top now has a global-route stage of its own. After the route it repeats, at
most twice, a round of design repair with 10% slew and capacitance margins, setup
repair with ``scan_en`` held at 0, design repair again, hold repair, legalization
and the incremental route, and stops once no slew or capacitance miss is left
and setup is met.

.. table:: Top after global routing, functional mode (P8a)

   ======================  ========  ========  ========  ========
   Point                   Setup SS  TNS SS    Hold SS   Hold FF
   ======================  ========  ========  ========  ========
   P6h, after repair       -373.3    -40.6 ns  -0.9      -9.5
   P8a, before repair      -88.8     -5.34 ns  -4.7      -16.8
   P8a, after round 1      -36.2     -0.24 ns  +0.1      -4.1
   P8a, after round 2      -35.9     -0.14 ns  +2.4      +1.8
   ======================  ========  ========  ========  ========

Slack is in ps. Both rounds ended without a slew or capacitance miss::

   round 1: functional setup -36.15907587810619 ps, 0 slew and capacitance misses
   round 2: functional setup -35.88218625465827 ps, 0 slew and capacitance misses

The route had no overflow (411,369 um; M2 39.7%, M3 29.8%, M4 34.9%, M5 6.0%,
M6 16.9%, M7 0.1%). Hold repair added 355 buffers in the first round. Setup missed
at two places: the feeder's ``tile_valid`` into tile 4's ``in_valid`` (-35.9 ps),
and the heap's ``write_node`` of level 2 into ``pending_pick`` (-33.0 ps).

P8b: detailed route
===================

With no overflow and setup within 36 ps, detailed routing was started. It ended
clean after seven iterations, in 13 minutes on eight threads::

   [INFO DRT-0199]   Number of violations = 17314.
   [INFO DRT-0199]   Number of violations = 2681.
   [INFO DRT-0199]   Number of violations = 2135.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

Its wire length is 347,805 um with 548,953 vias, and M7 carries 256 um. The
antenna check found nothing (the technology LEF has no antenna rules).

P8c: Vt recovery
================

The top's flow now runs the tile's Vt recovery stage after the final database.
The top was synthesized in LVT and RVT, so SLVT was already low, and RVT rose from
30.7% to 32.0% with 605 swaps and none undone. Since the swaps may not make a
figure below its floor worse, the misses that the route left stayed as they were.

.. table:: Top Vt mix and slack around the recovery (P8c)

   ====================  ==========  ==========
   Item                  Before      After
   ====================  ==========  ==========
   LVT                   67.5%       66.5%
   RVT                   30.7%       32.0%
   SLVT                  1.7%        1.5%
   Setup SS, func        -34.3 ps    -34.3 ps
   Hold SS, func         -1.8 ps     -1.8 ps
   Hold FF, func         -7.9 ps     -7.9 ps
   Leakage SS            1,385 uW    1,345 uW
   ====================  ==========  ==========

The mix counts the top's own 48,334 standard cells, without taps, fill and decap.
Extracted, seven endpoints missed setup (TNS -116.9 ps), the worst the heap's
``pending_pick`` (-34.3 ps) and tile 4's ``in_valid`` (-18.4 ps). Hold missed at
40 endpoints at FF by up to 7.9 ps, most of them scan links into bank 4's feeder
and write data of one SRAM, and one driver broke the slew limit::

   _28052_/Y                             320.00  333.17  -13.17 (VIOLATED)

P8d: stream
===========

The top's first GDS stream was stopped after 34 minutes. A stack trace showed it in
the layout update under ``Cell.bbox``: the stream read a cell's bounding box after
every instance that it copied from the tile's GDS, and each read rebuilt the
layout. Each cell is now checked once before any instance is copied, and the
stream takes 12 s. It also writes no timestamps, so the same layout gives the
same GDS.

P8d: timing ECO on the routed database
======================================

The ECO is a stage of its own on the database after Vt recovery. It reads the
routed extraction into both corners, removes the fill, and runs design repair,
setup repair with ``scan_en`` held at 0 and hold repair. Cells that kept their
master are locked through legalization, so only new and resized cells move.
The fill is then placed again and the design routed.

The first version routed again only the 378 nets whose pins had changed or
moved. The router stopped on pins of cells that the repair had not touched, one
pin an attempt, about three minutes each::

   [ERROR DRT-1231] Pin u_merge.g_leaf\[1\].u_node.out_entry\[39\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin u_merge.u_root.g_input\[0\].tail_entry\[18\]$_DFF_P_/D does not have access point

The stage now destroys every signal wire and routes the whole design again on
the incremental global routes. That route ended clean after nine iterations
(17,882 violations at the first, 0 at the last), and the stage took 28 minutes.

On the routed extraction, setup repair cleared the heap's misses and left tile
4's ``in_valid`` (-18.4 ps), and hold repair added 184 buffers::

   final |       0 |      47 |        0 |      0 |     4 |    +0.0% |  -18.381 |     -902.3 |      -18.4 |      1 | g_bank\[4\].u_tile/in_valid
   [INFO RSZ-0032] Inserted 184 hold buffers.

The new route moved other paths, so that extracted again the top reads -32.3 ps
of setup at SS (TNS -234.5 ps) and -0.6 ps of hold at FF, against -34.3 and
-7.9 ps before. The slew miss is gone.

.. table:: Top before and after the ECO, functional mode, extracted (P8d)

   ==================  ==========  ==========
   Figure              Before      After
   ==================  ==========  ==========
   Setup SS            -34.3 ps    -32.3 ps
   Setup TNS SS        -116.9 ps   -234.5 ps
   Hold SS             -1.8 ps     +6.6 ps
   Hold FF             -7.9 ps     -0.6 ps
   Slew misses         1           0
   ==================  ==========  ==========

The cause of the ``in_valid`` miss was read from the database. The launching flop
of bank 4's feeder stands at x = 196 um, over tile 5, and its clock leaf buffer at
the south edge hangs on a branch buffer at the north edge, 150 um away, so the
leaf arrives late. Its data then runs east to an inverter at x = 232 um and back
west to the tile's pin at x = 157 um. Neither is mended by sizing, which is all
that the repair can do there. Placing the feeder's registers with their tile and
giving the feeder strip its own clock branch is the next work.

P8e: net names
==============

The first sign-off run of the routed top, on the database before the ECO, failed
its structure, equivalence and RTL checks on the eight ``bank*_thr_valid`` outputs::

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_28051_, place5841)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": bank3_thr_valid

Synthesis drives all eight outputs from one net. Output buffering left that net
with the name ``bank3_thr_valid`` while the port itself hangs on a new net, so the
written Verilog joined the two by name. A stage after the ECO now renames any
net that carries a port's name without reaching that port (one net here).

P8f: sign-off of the routed top
===============================

The top was run through the whole sign-off command from the final database, and
its figures were recorded. Of 29 checks that apply, 25 pass, DRC and LVS among
them (DRC in 587 s), and the run took 15 minutes::

   SIGNOFF FAIL tks_top (not signed off): 25 passed; failed: gatesim, ir, slack, clocks

.. table:: Top sign-off misses (P8f)

   ==========  ==================================================  =========================
   Check       Figure                                              Cause
   ==========  ==================================================  =========================
   slack       setup -38.0 ps at SS (12 endpoints), hold           ``res_ready`` into a clock
               -0.6 ps at FF (5 endpoints)                         gate, heap level 2, tile
                                                                   4's ``in_valid``
   ir          7.99% on VDD, 8.77% on VSS (limit 2.0%)             no M9 strap over the east
                                                                   column's SRAMs
   clocks      port skew 52.7 ps against 45.5 ps at SS, 36 of      feeder-strip leaves on
               1,279 port registers                                long branch wires
   gatesim     every run fails from random starts                  the tile's RTL assertions
                                                                   before the first reset
   ==========  ==================================================  =========================

The worst setup path starts at the ``res_ready`` input. Hold repair put two
buffers on it (98 ps together), and it ends at the enable of the results' output
clock gate, whose clock arrives 170 ps before that of the register to which the
port's input delay is referred::

   0.4500    0.9008 ^ input external delay
   0.0509    0.9962 ^ hold18738/Y (BUFx2_ASAP7_75t_R)
   0.0472    1.0435 ^ hold18136/Y (BUFx2_ASAP7_75t_R)
   0.0041    1.1307 ^ u_select.u_results.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                        -0.0380   slack (VIOLATED)

The IR drop peaks at the SRAM at (348.6, 84.1) um. The M9 straps stand at a pitch
of 43.2 um from x = 9.08 um, so the last pair is at 311.5 and 314.7 um and the
38 um east of it carry their current sideways on M8 and below. The gate-level runs
all stop at the same tile assertion, which the flow cannot mend without a new tile
netlist: the guard behind ``SYNTHESIS`` was tried, and it changed the tile's
synthesized netlist, so the tile and then the top would have had to be rebuilt.
The RTL was put back and the tile's stamps stayed valid.

Flat timing (``make flat-timing``, both netlists with the signed-off extractions,
each tile copy by ``read_spef -path``) took about two minutes a corner.

.. table:: Flat timing against the signed-off views (P8f)

   ==========  ============  ============  ============  ============
   Corner      Setup flat    Hold flat     Setup views   Hold views
   ==========  ============  ============  ============  ============
   SS          -69.7 ps      +6.6 ps       -38.0 ps      +6.6 ps
   FF          +204.7 ps     -2.4 ps       +202.7 ps     -0.6 ps
   ==========  ============  ============  ============  ============

The flat worst setup path is tile 4's ``in_valid`` into its filter's row counters,
which the tile's view reads 51 ps better. The flat worst hold is at a merge leaf's
input from tile 1. The scan flush passes on the final netlists of both levels (3
tile chains, 32 top chains, 1,478 shifts), and so does the reset X check.

The top's Vt mix, counted from the final netlist after the ECO, is 66.2% LVT,
32.2% RVT and 1.6% SLVT of 48,519 standard cells.

The run was made with ``--record``, so its record check wrote the top's figures to
the run file and compared nothing. No run has compared them since.
