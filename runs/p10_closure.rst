.. ---------------------------------------------------------------------------
.. p10_closure.rst : run record of P10, repair outside incremental routes
.. ---------------------------------------------------------------------------

==========================================
Run P10: repair outside incremental routes
==========================================

P10a: strip leaves in the clock tree stage
==========================================

Run P9 left 527 hold misses at the top's global route, most of them at the feeder
strip's registers, whose leaves were balanced only in the ECO. The clock tree stage
now runs the same leaf balancing once the strip's branch is balanced. It put 73 delay
buffers ahead of early leaves and left every leaf within 10.4 ps of the registers'
mean at SS::

   register mean arrival, SS         412.8 ps
   clkbuf_leaf_63_core_clk_regs                 2 registers    117.7 ps early, then   -5.0
   clkbuf_leaf_50_core_clk                    262 registers     -6.1 ps early, then   -5.2
   delay buffers                        73

The port registers then lay within 51.4 ps of the mean at SS, against 117.4 ps in
P9. With the clock estimated on M5 as the stage does, only two registers remain over
the 45.5 ps of the limit, both behind one leaf of a threshold clock gate of merge node
``g_middle[0]`` (+51.2 and +51.4 ps). The results stream's registers come next at
+21 ps.

The global route's repair ran outside an incremental route. Before repair the top
read -175.7 ps of setup at SS and -18.6 ps of hold at FF. Setup repair reached
-25.4 ps (tile 4's ``in_valid``) in about ten minutes. Hold repair was then stopped
after 7 minutes: a stack sample showed it inside the router's update of pin access
around each new buffer (``GlobalRouter::updateDirtyRoutes``,
``FlexPA::updateDirtyInsts``), the same cost as inside an incremental route.

The repair on the extracted database has no such cost, since extracted parasitics
are not the router's. A trial of the new ECO on the P8 database (P8's extraction, its
own repair, then the whole design routed globally again) took 3 min 51 s to the end of
its global route, where P8's ECO had spent about 45 minutes in its repair (70 minutes
in all, of which 19 in detailed routing). After the repair, on the extracted
parasitics::

   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -44.5       -167.8          6.0          0.0
   FF              212.0          0.0          2.0          0.0

and the global route of the whole design left no overflow (24.83% of the resources).

Hold at the top is therefore left to the ECO (``route_hold_repair`` 0); the tile keeps
it at global route, where its round takes a few minutes.

P10b: the tile again, and the top on it
=======================================

Since the tile runs the same global-route script, it was rebuilt. Its first round
met setup with no slew or capacitance miss (+7.8 ps, against +7.2 ps in P9a), and its
final netlist came out byte for byte the same in a second build from a clean
checkout (run P10c), so the stage repeats exactly at its pinned thread count::

   round 1: functional setup 7.764233731437916 ps, 0 slew and capacitance misses

.. table:: Tile before and after (P9a and P10b), Vt recovery's report

   ======================  ============  ============
   Figure                  P9a           P10b
   ======================  ============  ============
   Setup SS, func          +23.6 ps      +30.9 ps
   Hold FF                 +6.8 ps       +7.8 ps
   RVT, SLVT               32.0%, 1.1%   32.0%, 1.0%
   Leakage SS, after       129.05 uW     128.12 uW
   ======================  ============  ============

The top on this tile read, at global route with hold left to the ECO::

   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS              -37.4       -259.8        -26.1      -2417.6
   FF              212.6          0.0        -37.2      -6980.8

The worst setup paths ran from the strip into the tiles' ``in_valid`` and ``in_qid``,
whose budget of 120 ps counts from the tiles' registers. The detailed route ended
with no violation, and the extracted database read -6.1 ps of setup at SS (tile 4's
``in_valid``, then the heap's level-5 ``absent`` flags at -2.7 ps) and -27.0 ps of
hold at FF, at merge-leaf inputs from tiles 6 and 7. The clock arrivals on the
extracted database gave the cause::

   core register mean 434.5 (8941)
     g_bank[4].u_tile/core_clk      pin 167.0 regs 402.0 (-32.5)
     g_bank[5].u_tile/core_clk      pin 162.9 regs 397.9 (-36.5)
   g_bank*tile_valid*               8 mean -23.6

The clock tree stage had met the tiles' registers to the top's registers on
placement parasitics, and routed they came 30 to 36 ps early. At the tiles' pins
there was room to move them: hold at their inputs kept 53 ps or more at FF, and setup
from their outputs 294 ps at SS. The ECO now meets them again on the extracted
parasitics, with delay ahead of the tile branch's root, and brings the strip's
leaves to 20 ps ahead of the register mean, within the port-register limit of
45.5 ps::

   tiles' registers early, SS, before             32.9 ps
   tiles' registers early, SS, after               4.7 ps
   delay buffers ahead of the tile branch            2

Its setup repair then ended at +5.1 ps (tile 4's ``in_valid``), and its hold repair
placed 736 buffers for 677 endpoints, with the tiles' arcs 4% earlier. The global
route that followed stopped on 15 units of overflow in seven gcells of the merge
band beside the east column (x 250 to 261 um, y 104 to 116 um), where the merge
leaf of tiles 6 and 7 takes most of the new buffers::

   Total          2370448        605732           25.55%             4 /  0 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

The ECO's global route now allows that overflow, reports it, and leaves it to the
detailed router, whose end with no violation the stage still requires.

P10c: make signoff from a clean checkout
========================================

``make signoff`` ran as one command in a clean checkout of commit ``104746c``, with an
empty build folder and an empty HOME, at four threads a stage (eight in detailed
routing and in the sign-off runs). While it ran, the checkout was moved to commit
``67d94ad`` before the top's ECO began. The files that this changed are read by the
ECO and by the hand-off target; of the stages that had already run, only the tile's
views and the top's clock tree read one of them (``flow/views.tcl`` and
``flow/feeder_leaves.tcl``). The tile's views come out byte for byte the same with
either version of the first. The second now also takes a delay buffer out from a
strip leaf that is a whole buffer late, which the tree stage's own half-buffer steps
should leave none of; the tree stage was not run again with it. Its tile is byte for byte the tile of P10b, and its top repeated every figure
of P10b's first ECO. The sign-off command's verdicts::

   SIGNOFF PASS tks_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL tks_top (not signed off): 22 passed; failed: gatesim, ir, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a checkout outside the project's own folder. gatesim,
ir and clocks failed only on their pending rows, under which nothing failed any
more: gate-level simulation passed at both levels, the top's drop was 1.34% on VDD and
1.85% on VSS (limit 2.0%), and every port register lay within the limit (44.1 ps at
SS against 45.5 ps, at a threshold register of merge node ``g_middle[0]``). What
failed:

.. table:: Top misses of run P10c

   ====================  =================  ============================================
   Item                  Figure             Where
   ====================  =================  ============================================
   setup, func, SS       -230.1 ps, 31      ``tile_ready[6]`` to tile 6's ``out_ready``
   output setup, SS      -247.3 ps, 2       tile 7's ``scan_out[1]`` to ``scan_out[22]``
   hold, FF              -24.1 ps, 360      ``scan_in[28]`` to ``idle_drops[4]``, scan links
   hold, TT              -10.0 ps, 16       scan link into merge leaf 3's threshold
   slew                  0.89 ns, 50 pins   merge root to ``cand_id``, ``cand_score``
   capacitance           45.5 fF, 8 pins    against 23.0 fF
   die area              41,771 um2         against 41,574 um2
   ====================  =================  ============================================

The setup and electrical misses lie on nets that the ECO's reroute detoured round the
15 units of overflow that its hold buffers left, an inverter driving 52 fF into
``out_ready`` for one (692 ps of slew). The hold misses lie on scan links and short
paths whose capture clock the reroute of the clock nets moved: the ECO had repaired
hold on the extracted clock, then routed the clock again. The die area comes from the
floorplan, which still sizes the die from the synthesized cell area at 38% core
utilization; the results register's own enable grew that area after the outline was
fixed at RTL freeze.

The project's own checks of the same run::

   PASS  tks_tile                   FAIL  tks_top
   PASS  top_check_bumps            PASS  top_check_bumps_fails
   PASS  tile_scan_flush            PASS  tile_scan_flush_fails
   PASS  top_scan_flush             PASS  tile_reset_xcheck
   PASS  tile_reset_xcheck_fails    PASS  top_reset_xcheck
   FAIL  vt_mix                     FAIL  vt_mix_fails
   FAIL  flat_timing_func_SS        FAIL  flat_timing_func_FF
   PASS  flat_timing_shift_SS       FAIL  flat_timing_shift_FF
   signoff: 10 passed, 6 failed

``vt_mix_fails`` failed on its own log: the make target wrote the bad netlist's output
into the same file as the check that ran it, so the grep read its own output. It now
writes a log of its own; the rejection itself was seen in that log
(``vt_mix: FAIL tks_tile: RVT 25.0 % (min 30 %)``). ``vt_mix`` met the mix at both
levels and failed on the named paths of the top, which lie on the misses above:

.. table:: Vt mix of run P10c (final netlists, without taps, fill and decap)

   ===========================  ========  ===========  ===========  ==========
   Level                        Cells     LVT          RVT          SLVT
   ===========================  ========  ===========  ===========  ==========
   tks_tile                     11,573    67.0%        32.0%        1.0%
   tks_top                      47,663    65.4%        33.0%        1.6%
   block, 8 tiles and the top   140,247   66.5%        32.4%        1.2%
   ===========================  ========  ===========  ===========  ==========

Leakage before and after the recovery was 182.09 to 128.12 uW at SS and 20.05 to
12.94 uW at TT in the tile, and 1,393.40 to 1,330.12 uW at SS and 840.95 to
832.36 uW at TT in the top's own cells. At the top, "after" is the final netlist,
after the ECO, so the named paths' slack moved with the ECO's reroute as much as with
the recovery (merge node's compare-and-pop at SS: +1.0 ps before, -52.9 ps after;
heap root's compare +30.5 and +35.3 ps; heap level 2's pending registers +34.4 and
+32.9 ps; threshold relay +135.8 and +82.9 ps).

Flat timing read setup at -386.0 ps (SS) and -32.5 ps (FF), hold at +1.6 ps (SS) and
-29.5 ps (FF) in functional mode, and hold at +12.6 ps (SS) and -10.8 ps (FF) in shift
mode. Flat, the worst setup lies inside tile 6, behind its ``out_ready`` pin, where the
detoured net's slew of 1.0 ns enters the tile; through the views the same net reads
-230.1 ps. The worst path of each mode, corner and check is in ``p10c_paths.txt``. The
run took 199 minutes.

P10d: the ECO that keeps the clock routes
=========================================

The ECO was run again on the databases of P10b, which equal those of P10c up to the
ECO, with two changes. The clock nets whose pins the ECO does not touch keep their
routes (1,642 nets), so the clock that the hold repair timed on the extraction stands.
After the global route of the signal nets, design repair runs on the new routes (36
slew and 13 capacitance misses, 102 buffers) and the repaired nets are legalized and
routed again. The first attempt with kept clock routes stopped at the end of its
detailed route on a strip leaf whose delay buffer the ECO had added, since the kept
wires of that clock net no longer reached its pins::

   [ERROR DRT-0206] checkConnectivity error.
   INSTTERM: (INST/CELL/TERM/NET) feeder_leaf_delay_537971 BUFx2_ASAP7_75t_L Y feeder_leaf_delay_net_537951

A clock net whose pins the ECO changes is now routed again with the signal nets. The
detailed route then ended with no violation. The global route left 23 gcells over
capacity, since it does not count the kept clock wires.

.. table:: Top sign-off, first ECO (P10c) and the ECO that keeps the clock routes (P10d)

   ======================  ==========================  ==========================
   Figure                  P10c                        P10d
   ======================  ==========================  ==========================
   Setup, func, SS         -230.1 ps, 31 endpoints     -183.0 ps, 20 endpoints
   Output setup, SS        -247.3 ps                   -204.3 ps
   Output setup, TT        -96.2 ps                    -80.1 ps
   Hold, FF                -24.1 ps, 360 endpoints     -7.3 ps, 102 endpoints
   Hold, TT                -10.0 ps, 16 endpoints      met
   Slew                    50 pins, worst 0.89 ns      7 pins, worst 0.43 ns
   Capacitance             8 pins, worst 45.5 fF       met
   ======================  ==========================  ==========================

What is left lies in the merge band beside the east column: the merge root's
``head_entry`` registers into ``cand_id`` and tile 7's ``scan_out[1]`` to the
``scan_out[22]`` pin, both on nets routed round the gcells that the hold buffers
of the merge leaf of tiles 6 and 7 fill, and the remaining hold misses on scan links
there. Three attempts at the ECO were made in P10 (P10b's first, P10d's two); the next
step is to lower the hold repair's demand in that corner at its cause, since the
tiles' outputs reach merge leaf 3 with too little hold once the tiles are met to the
register mean (for example a tile branch that is met on routed parasitics before the
top's global route, so that the global route sees the hold buffers), and to fix the
die outline in the floorplan settings, both of which rerun the top from synthesis.

The sign-off command's verdict on P10d, whose pending list did not hold the
port-register row yet, and on the tile and the P10c top with the release bars (P10c's checkout)::

   SIGNOFF FAIL tks_top (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk: 0.048303 ns (at most 0.04545), u_merge.g_middle[0].u_node.g_threshold[3].value[10]$_DFF_P_/CLK at 0.4801, mean 0.4318; 2 of 1279 port registers over
   --release: SIGNOFF PASS tks_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   --release: SIGNOFF FAIL tks_top (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

and on the P10d top with the release bars, which holds the release's figures::

   --release: SIGNOFF FAIL tks_top (not signed off): 26 passed; failed: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

P10d's figures of the top were recorded in ``runs/signoff.csv`` with ``--record``, with
the tile's from P10c. Flat timing of P10d (``make flat-timing`` on both levels'
sign-off outputs) read setup -203.1 ps at SS and +5.7 ps at FF, hold +5.5 ps at SS and
-8.5 ps at FF in functional mode, and hold +14.8 ps at SS and -5.6 ps at FF in shift
mode. ``make vt-mix`` on P10d met the mix at both levels (tile 32.0% RVT and 1.0%
SLVT, top 33.0% and 1.6%, block 32.4% and 1.2%) and failed on two named paths' hold at
FF, the merge node's compare-and-pop (-2.9 ps) and the threshold relay (-1.4 ps),
which are among the top's hold misses. Their setup after the recovery and the ECO:
compare-and-pop +30.9 ps, heap root's compare +28.5 ps, heap level 2's pending
registers +32.5 ps, threshold relay +96.6 ps, all at SS. The top's leakage went from
1,393.40 to 1,332.39 uW at SS and from 840.95 to 832.56 uW at TT. Its view agreement
was not run, and neither was ``make handoff`` on any P10 database.

The check in ``scripts/signoff.sh`` that passes a sign-off run only on its PASS
verdict was run once against a stand-in command that prints ``SIGNOFF OPEN`` and exits
0: it failed (status 1), and passed on a stand-in that prints ``SIGNOFF PASS``.
