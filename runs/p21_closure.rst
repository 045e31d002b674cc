.. ---------------------------------------------------------------------------
.. p21_closure.rst : run record of P21, release 1.1 rebuilt and its last ECO
.. ---------------------------------------------------------------------------

===============================================================
Run P21: release 1.1 from an empty build folder to its last ECO
===============================================================

The build folder of the earlier runs was gone, so P21a built both levels again from
the committed files into an empty build folder (``make tile``, then ``make top``),
with the flow of commit ``08c6c42`` up to the timing ECO and the last ECO of the
commits below. P21b ran the timing ECO and the last ECO's first round on P21a's
routed database without its Vt recovery, in a folder of its own, ahead of P21a, to
try the last ECO's route.

The tile
========

The tile's inputs have not changed since P18t, and P21a's tile reads the same
figures: +4.9 ps of setup at SS, +28.2 ps and +7.8 ps of hold at SS and FF, +331.8
ps of setup at FF (functional). Its sign-off passes::

   SIGNOFF PASS tks_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

The tile's stages took 35 minutes, 22 of them in detailed routing on four threads.

The top up to its route
=======================

P21a's placement equals P19c's (functional -38.6 ps, TNS -2,174.3 ps, 62 strip
cells of no bank set), and its clock tree stage equals P20d's (394 group moves, the
setup repair ending at -47.1 ps over 19 endpoints, -31.4 ps of hold at FF at the
stage's end). Its global route did not repeat P20d's: both started their repair
rounds at -92.2 ps, but P21a's first round ended at -29.9 ps and its second at
-49.4 ps (TNS -2,016.6 ps), where P20d's read -38.2 and -22.0 ps. The cause of the
difference was not traced.

.. table:: Top, P20d and P21a (functional, setup at SS, hold at FF)

   ====================================  ==================  ==================
   Figure                                P20d                P21a
   ====================================  ==================  ==================
   Global route, after the repair        -22.0 / -33.0       -49.4 / -22.0
   Detailed route violations             0                   0
   Routed and extracted                  -42.6 / -49.8       -27.8 / -51.7
   Same, setup TNS                       -853 ps             -897 ps
   Slew misses                           5 (to 350 ps)       3 (to 366 ps)
   ====================================  ==================  ==================

P21a's routed misses, read on its extraction: heap level 2's ``write_node`` into
level 4's SRAM read address and level 3's pending gate (-27.8 ps), merge leaf 0's
output register into its own candidate registers (65 endpoints, -25.6 ps), the
middle nodes' ``out_valid`` into their output registers (9, -20.1 ps), two tiles'
``out_ready`` (-14.3 ps), ``res_ready`` into the results registers (-10.7 ps) and a
leaf's ``head_stale`` (-11.4 ps).

Vt recovery and timing ECO
==========================

P21a's Vt recovery swapped 6,112 cells to RVT in 41 minutes (RVT 32.0%, SLVT 2.9%)
with setup unchanged and hold at FF from -51.7 to -48.1 ps. The timing ECO brought
the tiles' registers from 40.1 ps early to 5.8 ps with two delay buffers, took out
126 surplus hold buffers and routed every signal net again with no violation:

.. code-block:: text

   After the ECO's repair, extracted parasitics and estimates on new nets
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS               -6.0         -9.3         12.5          0.0
   FF              210.1          0.0         -0.4         -0.4

   Routed and extracted (last ECO round 1, before the stage)
   SS              -33.6       -980.7         14.1          0.0
   FF              194.7          0.0        -10.3        -10.3

The reroute cost 27.6 ps of setup against the repair's estimate, at middle node 0's
output register (-33.6 ps) and leaf 0's candidate registers. The one hold miss is
level 4's SRAM read address bit 1: its net, from a BUFx5 of 22 loads, is kept
from the hold repair by the driver's worst setup slack, while the address pin
itself has 609 ps of setup slack.

The last ECO's route
====================

P21b's first last ECO round stopped as P19f's and P20c's had: its detailed route
found a pin without an access point on a cell that the round had not touched
(DRT-1231, the scan enable of ``u_results`` ``entry[16]``), and the retry, with
every signal wire but the clock nets' cleared in the same session, stayed at 470
violations (shorts and end-of-line keep-outs, in the heap column and the merge
band) to its last iteration. The stage now clears those wires before its one
detailed route (commit ``010f116``), as the timing ECO does, and P21b's round then
routed with no violation in seven iterations.

Two more changes came from these rounds:

- A load of a kept net that needs hold and has 105 ps of setup slack of its own
  gets a BUFx2 of its own, which the hold repair may pad (commit ``010f116``). In
  P21b the round found four such loads and split one, the SRAM address pin above,
  and its hold met at FF (+4.6 ps).
- P21a's first round stopped in its setup repair on RSZ-0074 (net7875, routed to
  one of its two pins), since rebuffering builds its trees from the incremental
  global route. The round's setup repair leaves rebuffering out (commit
  ``87561c2``); in P21b every rebuffering attempt had failed (RSZ-0075).

.. table:: Last ECO, first round (functional, setup at SS, hold at FF)

   ====================================  ==================  ==================
   Figure                                P21b                P21a
   ====================================  ==================  ==================
   Before the round                      -43.3 / -7.4        -33.6 / -10.3
   Setup repair's end, estimate          -15.0 (29)          -27.7 (40)
   Launch registers swapped to SLVT      3                   3
   Detailed route violations             0                   0
   Routed and extracted                  -38.7 / +4.6        -26.7 / +5.7
   Same, setup TNS                       -556 ps             -415 ps
   ====================================  ==================  ==================

The full reroute moves the merge nodes' and the heap's worst paths by 20 to 25 ps
against the repair's estimate, as the timing ECO's did, so a round closes only part
of what it repairs. P21b's worst path after its round is level 2's ``write_node``
into level 3's pending gate (-38.7 ps), which read -22.8 ps before it.

P21a's second round repaired to -8.3 ps on its estimate, swapped no register, and
routed with no violation at -20.9 ps (TNS -241.6 ps, 66 endpoints under 10 ps),
hold +14.2 ps at SS and +5.6 ps at FF, with no slew or capacitance miss. Its worst
paths are middle node 0's ``out_valid`` into its output register and leaf 0's
output register into its own candidate registers.

Leaf 0's loop
=============

On the first round's final outputs (sta in OpenROAD, functional, SS), leaf 0's
output registers launch at -26.7 ps and capture at +18.9 ps, and its candidate
registers capture at -26.7 ps and launch at +20.5 ps. Moving the output registers'
clock earlier shifts slack from one direction of that loop to the other, so a
move alone leaves both at about -4 ps: the loop needs its logic or its wires
shortened as well as a move. The candidate registers also capture the tiles'
outputs, whose hold at FF read -51.7 ps before the timing ECO.

Sign-off
========

The top's sign-off ran as ``make signoff`` runs it (``signoff run
signoff/tks_top.toml -j 8 --record``) on the final outputs of P21a's second round,
with the tile's sign-off of the same build folder beside it:

.. code-block:: text

   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.02091 ns (at least 0),
         u_merge.g_middle[0].u_node.out_valid$_SDFFE_PP0P_/QN to
         u_merge.g_middle[0].u_node.out_entry[22]$_SDFF_PP0_/D;
         28 of 21649 endpoints miss, by 0.2416 ns in all
   SIGNOFF FAIL tks_top (not signed off): 23 passed; failed: slack; open: bench,
   coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt,
   faults, record

Every other timing item passes: hold in both modes at every corner (+5.6 ps at
FF), setup at FF and TT, and shift setup. DRC, LVS (traced to the cells' pins),
routing, the supply grid, electrical limits and the static drop (1.35% VDD, 1.74%
VSS) pass, and power reads 79.2 mW with each tile at its own run's 1.71 mW. The
open items are the bench run ``tag_pointer`` at RTL and on both netlists, the
coverage and mutants that the sign-off runs only when every bench run passes, and
the goals of the sustained acceptance (46.49) and of the pointer fill, for which a
failing run gives no figure. A run of the same command on the first round's final
outputs, in a folder of its own, failed on the same item at -26.7 ps (42
endpoints, -415 ps in all).

The project's own checks of ``make signoff``, run one by one on these databases:

.. table:: Own checks, run P21a

   ============================  ======  =============================================
   Check                         Result  Figure
   ============================  ======  =============================================
   Bumps, and its failing case   pass
   Bank registers in spans       fail    53 cells of the bank sets outside their spans
                                         in the final database, 32 after placement
                                         (up to 0.70 um), repeaters up to 98.3 um
   Same, failing case            pass
   Scan flush, both levels       pass    final netlists
   Reset X check, both levels    pass    final netlists
   Vt mix, and its failing case  pass    top 2.9% SLVT, 35.7% RVT; block 1.7%, 33.3%
   Flat timing, func, SS         fail    setup -20.9 ps, hold +14.2 ps
   Flat timing, func, FF         pass    setup +226.2 ps, hold +0.2 ps
   Flat timing, shift, SS        pass    hold +27.2 ps
   Flat timing, shift, FF        pass    hold +7.7 ps
   Tile views against flat       fail    72 pin checks near zero slack differ by more
                                         than 5 ps (func: 24 at SS, up to 41.4 ps; 48 at
                                         FF, up to 9.1 ps); shift within 2.2 ps
   Same, failing case            pass
   Top view against its netlist  pass    within 3.4 ps (three drivers, SS and FF, func
                                         and shift)
   Same, failing case            pass
   ============================  ======  =============================================

The picture of the routed top is ``p21a_final.png``.

Not run
=======

``make handoff``, which builds and reads back every hand-off view, was not run
(the top's timing views were built for its agreement check), and ``make signoff`` was not run
as one command from a clean checkout: its steps ran one by one in this build
folder. The tile's sign-off ran without ``--record``, and its figures equal those
that P18t recorded. The part of the function that fails, the ``tag_pointer`` run,
was not mended, so the top's coverage and mutants were not measured. P21a's global
route was not compared with P20d's beyond its figures.
