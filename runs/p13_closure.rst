.. ---------------------------------------------------------------------------
.. p13_closure.rst : run record of P13, flat timing at the tiles' inputs
.. ---------------------------------------------------------------------------

=================================================================
Run P13: flat timing at the tiles' inputs, and a clean sign-off
=================================================================

P12h signed off both levels, but flat timing missed setup by 2.6 ps at SS in
functional mode, at tile 4's filter row counter behind its ``in_valid`` pin,
which the top read at +10.0 ps through the tile's view. P13 reads why the view
is optimistic there, gives the last ECO a margin for it, and runs ``make
signoff`` once from a clean checkout.

Why the view reads the feeder inputs above flat timing
======================================================

The same path, from ``g_bank[4].u_feeder.tile_valid`` to the row counter, read
in sta on P12h's sign-off netlists and extractions (SS, func), once with the
tile's view and once flat. The top's side is the same in both to 0.2 ps (data at
the pin 584.03 and 584.25 ps, capture clock at the tile's ``core_clk`` pin
1096.02 and 1096.12 ps). Inside the tile, flat timing takes 651.2 ps from the pin
to the register's D and 191.3 ps of clock from the pin to its CLK, with a setup
time of 24.6 ps: the pin's effective setup is 484.5 ps, where the view's arc
gives 472.0 ps. The view's check values are scalars that ``flow/views.tcl``
computes in the tile's own session at the input transitions of the tile's SDC
(20 ps at the data pins, 40 ps at ``core_clk``). The top drives the pin at
33.2 ps and the tile's clock pin at 19.0 ps. The same computation at other
transitions (sta, tile netlist and extraction of P11e, SS):

======================  =======================  ========================
data transition (ps)    clock transition (ps)    setup at in_valid (ps)
======================  =======================  ========================
20                      40                       472.0 (the view)
20                      19                       477.8
33                      40                       476.8
33                      19                       482.6
======================  =======================  ========================

So 10.6 of the 12.5 ps come from the two transitions (a slower first buffer in
the tile, and a faster clock tree in the tile behind a sharper clock edge), and
the rest from the pin's load and wire. The same holds at every tile's
``in_valid`` and ``in_qid`` pins, which the view read 7.5 to 13.0 ps above flat
timing at SS (P12h's view agreement).

Two more differences of P12h's view agreement have causes that the view, as
written, cannot carry:

- Tile 6's ``out_ready`` (view +83.1 ps, flat +39.1 ps): the top's
  ``_31188_`` (INVx1) drives 13.5 fF into the pin at a transition of 174.9 ps,
  so the tile's first buffer takes 72.4 ps where the view's check assumes
  20 ps. The path ends at the output gate's clock-gate enable in the tile's
  buffer. Flat timing reads it met.
- Hold at the tile outputs (flat 21.6 to 23.2 ps below the view at SS): the
  view has one clock-to-output table an arc, which ``write_timing_model`` takes
  from the late analysis, so the top's hold checks at the merge leaves read the
  late clock-to-output. At FF the difference is up to 15.3 ps. Flat timing reads
  hold met at both corners.

``write_timing_model`` writes each setup and hold check as a scalar at the
SDC's transitions, and each clock-to-output arc as a table indexed by the
output load alone (the tile's view of P11e, ``in_valid`` and ``out_end``), and
``flow/views.tcl`` derates those scalars in place. To carry the transitions,
the view writer would have to build two-dimensional check tables (data and
clock transition) and compute each point, and write an early clock-to-output
of its own. That changes the tile's views and with them every stage of the
top, so it is the next step and not part of P13.

The fix: the last ECO's margin at the tiles' inputs
====================================================

``flow/tile_input_margin.tcl`` raises the setup uncertainty at the eight tiles'
``core_clk`` pins by 13 ps, the largest difference at the feeder inputs, for
the last ECO's session alone. In OpenSTA an uncertainty on a pin replaces that
of its clock, so the pin gets the SDC's 30 ps plus 13 ps; the procedure checks,
on the worst setup path into a tile input, that the slack fell by exactly the
margin, and stops the stage otherwise. It was seen to stop on a bad base of
20 ps (``tile input margin: the setup slack at g_bank[4].u_tile/in_valid changed
by 3.00 ps, not by the margin of 13.00 ps``) and to pass at 30 ps (tile 4's
``in_valid`` from +10.0 to -3.0 ps), both in sta on P12h's sign-off netlist with
the tile's views. Only that pin is under the ECO's 10 ps with the margin (the
next feeder input reads +46.5 ps through the view); tile 6's ``out_ready``
stays outside it (+39.1 ps flat).

P13a: the last ECO with the margin, on P11g's database
======================================================

A checkout of commit ``e55dd99`` with a copy of P12h's build folder ran ``make
top-gds top-final-image``. The stage stamps reran the Vt recovery, the timing ECO
and the net renaming, since the copy's outputs of the Vt recovery no longer matched
its stamp (the cause was not looked into); they wrote databases byte for byte those
of P11g (sha256 of ``14_vt.odb``, ``15_eco.odb``
and ``16_net_names.odb`` equal to run P11g's stamps), and then both rounds of the
last ECO ran with the margin. Its report, round 1::

   Setup uncertainty at the tile clock pins 43.0 ps; g_bank[4].u_tile/scan_en reads -469.5 ps with it, -456.5 ps without
   launch registers swapped to SLVT                  1
     g_bank[4].u_feeder.tile_valid$_SDFF_PP0_  SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, g_bank[4].u_tile/in_valid from -3.0 to 14.2 ps, its hold 20.6 ps

(The check's reference path is the worst setup path into any tile input with
``scan_en`` free, which is a shift-mode path into ``scan_en``; the repair reads
functional mode.) The rest of round 1 did what it did in P12h: 51 cells added,
151 nets routed again, one detailed route attempt. Round 2 swapped no register,
added 4 cells and routed 20 nets.

.. table:: P13a, the last ECO on P11g's database (SS setup and FF hold in functional mode)

   ===========================  =========  =========  =========  ==========
   Point                        setup ps   TNS ps     hold ps    slew pins
   ===========================  =========  =========  =========  ==========
   before (P11g's sign-off)     -237.7     -3,786.8   -2.1       7
   after round 1                -8.7       -32.7      +4.9       0
   after round 2                +0.9       0.0        +5.0       0
   ===========================  =========  =========  =========  ==========

Flat timing on the final outputs' netlist and extraction (``scripts/flat_timing.tcl``
with the tile of P11e)::

   flat timing at SS in func passes: setup 0.9 ps, hold 16.4 ps
   flat timing at FF in func passes: setup 222.8 ps, hold 5.0 ps

The worst flat path at SS is the sign-off's own (level-4 SRAM into level 3's
``pending_pick``); tile 4's filter left the ten worst. The sign-off of P13a's top,
run without a tile sign-off in its build folder, failed only ``levels`` (no tile
run under ``build/signoff``) and ``record``, whose power figure (56.1 mW against
64.9 mW recorded) lacks the tiles' own power, which the command takes from the
tile's run; every other check passed, with the figures of P13b below.

P13c: the hand-off views of P12h
================================

``make handoff`` in a checkout of commit ``49639e5`` (whose hand-off scripts are
those of ``e55dd99``), with P12h's build folder: the tile of P11e and the top of
P12h, their sign-off folders, flat timing and Vt mix. It built and read back every
view in 24.6 minutes::

   handoff check tks_tile physical: build/handoff/tks_tile/tks_tile_physical.v links, 23233 cells, 11660 of them taps, fill and decap
   handoff check tks_tile views: tks_tile.lef and the views at SS, TT, FF link under a wrapper with 219 signal pins, supply pins on M6, paths into and out of the block
   handoff check tks_top physical: build/handoff/tks_top/tks_top_physical.v links, 97307 cells, 47703 of them taps, fill and decap
   handoff check tks_top func: tks_top_SS.spef annotates every driver with a load, 111 without
   handoff check tks_top func: tks_top_func.sdc reads cleanly, paths at SS, TT, FF
   handoff check tks_top views: tks_top.lef and the views at SS, TT, FF link under a wrapper with 1436 signal pins, supply pins on M8, M9, paths into and out of the block
   handoff_check: tks_top.gds top cell tks_top, 353.160 x 117.720 um, 8 x tks_tile
   handoff_check: build/handoff/tks_top: GDS, 18 timing and IR reports and the Vt mix read

The 111 drivers without a load in the top's SPEF drive nets with no other pin,
which the check confirms one by one. ``make handoff-check-fails`` then rejected
the top's LEF without its supply pins and a Liberty view cut at line 2,000
(``[ERROR STA-0164] ... tks_top_FF.lib line 2001, syntax error``).

P13d: the hand-off views of P13b
================================

``make handoff`` and then ``make handoff-check-fails`` in P13b's checkout after its
``make signoff``: every view built and read back (20 minutes with the failing case), with the lines of
P13c but for the cell counts of the top (97,306 cells, 47,703 of them taps, fill and
decap; 49,603 in the logical netlist, one cell fewer than P12h), and both bad
inputs were rejected.

P13b: make signoff from a clean checkout
========================================

A clone of commit ``e55dd99``, with ``build`` linked to an empty folder and an empty
``HOME``, ran ``make signoff`` as one command. It took 2 hours 56 minutes (tile 28
minutes, top to its final outputs 2 hours, both sign-off runs and the own checks 28
minutes; stages at 4 threads, detailed routing and the timing ECO at 8, sign-off at
``-j 8``) and ended::

   PASS  tks_tile
   PASS  tks_top
   PASS  top_check_bumps
   PASS  top_check_bumps_fails
   PASS  tile_scan_flush
   PASS  tile_scan_flush_fails
   PASS  top_scan_flush
   PASS  tile_reset_xcheck
   PASS  tile_reset_xcheck_fails
   PASS  top_reset_xcheck
   PASS  vt_mix
   PASS  vt_mix_fails
   PASS  flat_timing_func_SS
   PASS  flat_timing_func_FF
   PASS  flat_timing_shift_SS
   PASS  flat_timing_shift_FF
   signoff: 16 passed, 0 failed

with ``SIGNOFF PASS tks_tile: 25 passed`` and ``SIGNOFF PASS tks_top: 28 passed;
not applicable: lock, frozen, antenna, rebuilt, faults, record`` (``--record``
wrote ``runs/signoff.csv``). The tile's GDS is byte for byte that of P11e. The
top's databases differ in their bytes from P11g's from the clock tree stage on,
from the same inputs, but the stage reports of the clock tree, the timing ECO, the
net renaming and both rounds of the last ECO are line for line those of P11g and
P13a, and every sign-off figure is P13a's.

.. table:: P13b, sign-off and flat timing

   ======================  ==================================================================
   Check                   Figure
   ======================  ==================================================================
   tile setup, func        +30.3 ps SS, +248.4 ps TT, +327.1 ps FF
   tile hold               +29.9 ps SS, +16.2 ps TT, +7.8 ps FF
   tile IR drop            0.24% VDD, 0.23% VSS (limit 1.0%)
   tile port skew          14.2 ps SS
   top setup, func         +0.9 ps SS, +157.1 ps TT, +224.7 ps FF
   top setup, shift        +4,482.7 ps SS, +4,633.2 ps TT, +4,718.7 ps FF
   top hold, both modes    +16.4 ps SS, +14.1 ps TT, +5.0 ps FF
   slew, capacitance       no pin over; worst slew 0.3195 ns (limit 0.32 ns)
   top IR drop             1.34% VDD, 1.72% VSS (limit 2.0%)
   port register skew      41.3 ps SS, 37.5 ps TT, 34.2 ps FF (limit 45.5 ps)
   DRC, routing, LVS       pass, 0 router violations, pass (both levels)
   power                   64.9 mW (tile 1.09 mW a copy)
   flat, func              setup +0.9 ps SS, +222.8 ps FF; hold +16.4 ps SS, +5.0 ps FF
   flat, shift             setup +4,487.9 ps SS, +4,720.6 ps FF; hold +29.7 ps SS, +5.9 ps FF
   ======================  ==================================================================

With ``--release``, each with an ``--out`` of its own, on P13b's databases::

   SIGNOFF PASS tks_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tks_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Worst paths of each mode and corner are in ``p13b_paths.txt``. The Vt mix of the
final netlists is P12h's: tile 32.0% RVT and 1.0% SLVT, top 35.9% and 1.7% (one more
SLVT register than P12h), block 33.4% and 1.2%; leakage at SS from 182.09 to 128.12
uW in the tile and from 1,395.14 to 1,342.39 uW at the top. The named paths meet
after recovery: heap level 2 +18.8 ps, merge compare-and-pop +30.5 ps, heap root
compare +59.1 ps and threshold relay +18.8 ps of setup at SS.

``make view-agreement`` was run on P13a's sign-off (func), whose figures P13b
repeats: at SS 432 tile-pin checks within 100 ps of zero slack differ by more than
5 ps, the largest setup -44.1 ps at tile 6's ``out_ready`` and hold -23.4 ps at the
tile outputs; tile 4's ``in_valid`` reads +26.4 ps through the view and +13.8 ps
flat. At FF 888 differ, the largest hold -16.2 ps at tile 1's ``scan_out[1]``. It
was not run on P13b's own sign-off folders.
