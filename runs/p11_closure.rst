.. ---------------------------------------------------------------------------
.. p11_closure.rst : run record of P11, the fixed outline and the ECO's routes
.. ---------------------------------------------------------------------------

=================================================
Run P11: the fixed outline and the ECO that keeps
=================================================

P11 fixes the die at the outline of RTL freeze and takes the top's ECO apart
where run P10 left it: its hold buffers, the routes that it rebuilt, and the one
late branch of the register tree. P11a to P11d are ECO trials on the databases of
P10b (the same as P10c's up to the ECO, the die still 354.024 x 117.990 um); each ran
the ECO stage and the final outputs by hand, then the sign-off command with an
``--out`` of its own on the copied tile. Their sign-off runs fail ``levels`` and
``record`` as well, since the copied tile's GDS had no run of their own and the
power figure left the recorded one; neither says anything of the top's layout.

The outline
===========

The floorplan took the die from the synthesized cell area at 38% utilization, and
the results register's own enable grew it to 354.024 x 117.990 um (41,771 um2)
against the 41,574 um2 that the locked goal takes from the outline of RTL freeze
(specification, section 9.2). The top's settings now give that outline,
353.160 x 117.720 um, and the floorplan takes its core from it less the margins
(351.000 x 115.560 um), checks that it is whole sites and rows, and stops if the
netlist fills more of the free core than the utilization limit. At the new outline
the netlist fills 36.9% of the free core (run P11e's floorplan report), the merge
band is 11.880 um and the east column 84.672 um, one row and 0.864 um less than in
P10.

P11a: surplus hold buffers
==========================

P10d's database held 9,666 hold buffers in the top. Read on its extraction at FF,
5,758 endpoints lay behind them, and 2,949 of those kept more than 20 ps of hold
slack; the strip's bank inputs, for one, kept 36.8 ps behind four buffers of
11.7 to 12.8 ps each. The clock tree stage had repaired hold on placement
parasitics, before the ECO moved the tiles' branch 28 ps later and the strip's
leaves 20 ps ahead of the mean. The ECO now takes a hold buffer out where the worst
hold slack through its output, less 16 ps for the buffer, stays at its hold margin,
reading slack again after each removal, and then repairs hold at 10 ps (it had
repaired to 2 ps and sign-off read -7.3 ps after its route in P10d)::

   hold buffers before                            8930
   hold buffers taken out as surplus              2013
   Found 3369 endpoints with hold violations.
   Inserted 3682 hold buffers.

The margin of 10 ps, not the removal, set the count: 3,369 endpoints lay between 2
and 10 ps. With every signal wire destroyed, the global route left no gcell over
capacity (23 in P10d). Sign-off of P11a:

.. table:: Top sign-off, P10d and P11a (functional mode)

   ======================  ==========================  ==========================
   Figure                  P10d                        P11a
   ======================  ==========================  ==========================
   Setup, SS               -183.0 ps, 20 endpoints     -197.7 ps, 30 endpoints
   Output setup, SS        -204.3 ps                   met
   Hold, FF                -7.3 ps, 102 endpoints      -4.5 ps, 80 endpoints
   Slew                    7 pins, 0.43 ns             8 pins, 0.46 ns
   Port-register skew      48.3 ps                     50.2 ps
   Power, workload         64.8 mW (P10c)              56.0 mW
   ======================  ==========================  ==========================

The worst setup path runs from the merge root's ``head_entry`` registers through its
compare into the enable of its output gate ``u_out_gate``. On the database before
the ECO the same path met by +32.1 ps; after the ECO's route its last net, from
the AO21 at (220, 107) to the gate at (270, 101), carried 26.4 fF for 12.9 fF, and
design repair on the new routes had put two repeaters on it. The whole reroute, not
the count of hold buffers, cost this path: the global router counts none of the
wires that the kept clock nets hold, and the detailed router detoured round them.

P11b: every unchanged net keeps its route
=========================================

The ECO then kept the route of every net whose pins it left unchanged, and routed
again the changed nets and every signal net of an instance within 0.5 um of an
added, resized or moved one (3,695 instances; 25,748 nets routed again, 20,952
kept). The detailed route ended with no violation after seven passes (22,816 violations after the first). Sign-off read
setup -219.3 ps at SS (100 endpoints), hold -3.9 ps at FF (55 endpoints, bank inputs
into the strip), 35 pins over slew (0.89 ns) and 10 over capacitance (46.2 fF), and
port-register skew 51.4 ps. Comparing the wire of every net before and after the
ECO, only 37 nets grew by more than half and 20 um, and 16 of them were the merge
root's nets into the ``cand_id`` and ``cand_score`` registers, 40 to 73 um long
before and 185 um longer after, round the north-east corner of the merge band::

   _09654_      62.6 um -> 246.9 um     _41671_ (215.4, 107.5) to cand_score[12] (268.1, 100.4)
   _09668_      50.7 um -> 237.1 um     _41699_ (225.3, 107.2) to cand_id[21]    (269.7, 101.5)
   _09680_      39.4 um -> 233.3 um     _41723_ (235.9, 107.5) to cand_id[9]     (270.1, 102.3)

They were rerouted only for standing beside a new hold buffer. The ECO now reroutes
a neighbour's net only where its pins span at most 15 um, so that long nets keep
their routes unless their own pins change.

The hold misses at the strip's inputs come from the strip's clock: its registers
arrive 30.6 ps after the reference register at FF (264.0 against 233.4 ps) and 20 ps
before the mean at SS, and the leaf nets that the ECO changes had no parasitics in
its view, since only the extraction was read. The ECO now estimates every net from
placement before it reads the extraction, so that the nets that it creates or
changes are estimated and the others take the extraction.

P11c: the late branch, and a retry that failed
==============================================

The two port registers over the skew limit in P10d, P11a and P11b are threshold
registers of merge node ``g_middle[0]``. The 75 registers below the tree builder's
delay buffer ``delaybuf_17_core_clk`` arrived 50.6 to 58.0 ps after the register mean
at SS on P10b's extraction, 26.6 ps of it from that buffer. The ECO now takes out a
register-tree delay buffer where every register below it arrives later than the mean
by at least the buffer's delay and the latest by more than 40 ps; on P10b it took out
that one buffer alone.

P11c ran with the 15 um span (22,867 nets routed again, 23,819 kept, no gcell over
capacity). Its detailed route stopped 3.5 minutes into its first iteration on a pin
of a cell that the repair had not touched::

   [ERROR DRT-1231] Pin u_select.u_heap.g_level\[3\].g_flop.u_keys.g_node\[14\].stored\[30\]$_DFF_P_/D does not have access point

The ECO's retry, which routes that pin's nets and its neighbours' short nets again
and tries once more, failed to find the instance, since it took the escapes out of
the name that the log gives as the database does. The retry now uses the name as
logged.

P11d: estimates under the extraction
====================================

The hold misses of P11a and P11b at the strip's bank inputs come from the strip's
clock: its registers arrive 30.6 ps after the input delays' reference register at
FF (264.0 against 233.4 ps) and 20 ps before the mean at SS, and the leaf nets that
the ECO changes had no parasitics in its view, since it read the extraction alone.
P11d estimated every net from placement before reading the extraction, so that the
new and changed nets would carry estimates. The first ``insert_buffer`` of the tile
branch then stopped::

   [ERROR EST-0104] inconsistent parasitics state

and the ECO reads the extraction alone again. The same version had started the ECO
of run P11e and stopped there too.

P11e: make signoff at the fixed outline
=======================================

``make signoff`` ran from a clean checkout of commit ``36eafdb`` with an empty build
folder and an empty HOME, at four threads a stage (eight in detailed routing). The
tile came out byte for byte the tile of P10 (its final netlist and GDS). The checkout
was moved to the ECO's newer versions before the top's ECO began (only
``flow/eco_top.tcl`` changed), and the ECO stopped on EST-0104 as above. The top's
routed database was already off before its ECO::

   After repair round 2 (global route), scan_en held at 0
   corner       setup ps setup tns ps      hold ps  hold tns ps
   SS             -133.1     -42937.7       -118.6      -3331.4
   FF              159.2          0.0       -132.5     -26028.6
   clkbuf_leaf_34_core_clk_regs/A        320.00  530.60 -210.60 (VIOLATED)
   sram_clock_leaf_8/A                   320.00  526.83 -206.83 (VIOLATED)

and extracted it read -141.6 ps of setup at SS and -150.2 ps of hold. At the new
outline the tree builder had put ``clkbuf_3_6_0_core_clk_regs`` in the merge band at
(238.4, 106.9), 50 to 90 um from the 13 leaves in the east column that it drives
(x 287 to 326 um, y 54 to 77 um); in P10 the same buffer stood at (289.1, 97.2),
inside the column. Its net came back from routing at 306 um (121 um in P10), where no
clock net of P10 was longer than 189 um. The cells round those leaves filled 0.61 to
0.74 of the area (0.54 to 0.69 in P10), so legalization had room; the branch point
is the builder's. The clock tree stage now repeats clock nets beyond 200 um with
``repair_clock_nets -max_wire_length 200``, and the top was built again from its
clock tree stage (P11g). That first try did not repeat this net, since its
estimate lay under 200 um; the tree stage now also moves such a buffer to its loads.

The tile's sign-off in the same checkout, run by ``make signoff`` once the top had
been rebuilt (P11g)::

   SIGNOFF PASS tks_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

``lock`` is not applicable in a checkout outside the project's own folder.

P11f: long nets kept, retries
=============================

P11f is P11c with the retry mended, on P10b's databases again. Each attempt stopped
on another pin of an untouched register whose own net was being routed again, the
second in the router's second pass::

   route attempt 1, pins without access              1
   [ERROR DRT-1231] Pin u_select.u_heap.g_level\[3\].g_flop.u_keys.g_node\[14\].stored\[30\]$_DFF_P_/D does not have access point
   route attempt 2, pins without access              1
   [ERROR DRT-1231] Pin u_merge.g_leaf\[2\].u_node.g_threshold\[0\].value\[10\]$_DFF_P_/D does not have access point

and the third attempt held at 10,592 violations through 60 passes, when it was
stopped. The long nets that P11c keeps hold wires across pins that the nets
routed again must reach, and the global router, which does not count kept wires,
sends those nets there. Keeping unchanged routes was given up: the ECO routes every
signal net again as in P11a, keeps the unchanged clock nets, and keeps the surplus
removal and the late delay buffers' removal of P11a and P11c.

P11g: the top again from its clock tree
=======================================

The top was built again in the checkout of P11e from its clock tree stage, with the
clock-tree and ECO changes above: the tree, the global and detailed routes and the
Vt recovery ran at commit ``5312406``, the ECO at ``ff13055``, which changes only
``flow/eco_top.tcl``; every stage before the tree, and the tile, stood in P11e's build
with unchanged inputs and was not run again. The tree stage moved four tree buffers to
their loads, and repeated five long clock nets with seven buffers::

   clkbuf_3_2_0_core_clk_regs from (192.2, 110.3) to (270.0, 108.4), 8 loads
   clkbuf_3_5_0_core_clk_regs from (292.8, 104.8) to (308.4, 34.2), 13 loads
   clkbuf_3_6_0_core_clk_regs from (238.8, 104.8) to (302.0, 67.9), 7 loads
   clkbuf_3_7_0_core_clk_regs from (239.7, 104.8) to (294.8, 89.9), 9 loads
   [INFO RSZ-0048] Inserted 7 buffers in 5 nets.

.. table:: Top of P10b and P11g by stage (functional mode, ps)

   ================================  ==================  ==================
   Stage                             P10b                P11g
   ================================  ==================  ==================
   Global route, round 2, setup SS   -37.4               -113.6
   Global route, round 2, hold FF    -37.2               -20.7
   Extracted before the ECO, setup   -6.1                -36.8
   Extracted before the ECO, hold    -27.0 (FF)          -21.8 (SS), -15.3 (FF)
   Sign-off after the ECO, setup SS  -247.3 (P10c)       -237.7
   Sign-off after the ECO, hold FF   -24.1 (P10c)        -2.1
   ================================  ==================  ==================

The worst path at global route ran from bank 0's threshold relay across the die to
merge leaf 3's threshold gate through a placement buffer of 252 ps; it no longer
misses at sign-off. The ECO took out three late delay buffers of the register tree
(``delaybuf_22``, 16 registers 56.9 to 58.1 ps late; ``delaybuf_24``, 91 registers
53.7 to 58.5 ps; ``delaybuf_31``, 102 registers 49.5 to 52.3 ps), met the tiles to the
register mean (20.6 ps early before, 3.6 ps late after, two delay buffers), took out
149 of 8,511 hold buffers as surplus, and inserted 2,970 for 2,851 endpoints. Its
repair ended at -12.1 ps of setup at SS and +10.0 ps of hold at FF, both global
routes left no gcell over capacity, 1,663 clock nets kept their routes, and the
detailed route ended with no violation.

Sign-off of P11g (the command's own run with an ``--out`` of its own, on the
pending rows of P11e's checkout)::

   SIGNOFF FAIL tks_top (not signed off): 24 passed; failed: clocks, goals, record; open: slack, electrical

``clocks`` and ``goals`` failed only on their pending rows, under which nothing failed
any more, and ``record`` on the setup figure against P10d's. The rows went, and a
second run with ``--record`` recorded the figures in ``runs/signoff.csv`` (with the
tile's from the same checkout), and a run with the release bars followed::

   SIGNOFF OPEN tks_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   --release: SIGNOFF FAIL tks_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

What passes and what stays open:

.. table:: Top sign-off, P10d and P11g

   ======================  ==========================  ==========================
   Figure                  P10d                        P11g
   ======================  ==========================  ==========================
   Setup, func, SS         -183.0 ps, 20 endpoints     -237.7 ps, 90 endpoints
   Setup, func, TT and FF  met                         +37.8 ps, +189.8 ps
   Output setup            -204.3 ps (SS)              met
   Hold, FF / TT / SS      -7.3 / met / met            -2.1 / +6.0 / +9.6 ps
   Slew                    7 pins, 0.43 ns             7 pins, 0.51 ns
   Capacitance             met                         met
   Port-register skew      48.3 ps                     41.1 ps (limit 45.5), met
   Die area                41,771 um2                  41,574 um2, met
   IR drop VDD / VSS       1.34 / 1.85% (P10c)         1.34 / 1.72%
   DRC, LVS, router        pass, pass, 0               pass, pass, 0
   Gate-level simulation   pass                        pass
   Power, workload         64.8 mW (P10c)              64.9 mW
   ======================  ==========================  ==========================

Every setup miss ends at the merge root's outputs: ``cand_score``, ``cand_id``,
``cand_valid`` and the enable of ``u_out_gate``, whose logic stands in the merge band
at x 215 to 236 um while the cand registers stand in the east column at x 268 to
270 um. Before the ECO the database read -36.8 ps; the ECO's reroute detoured these
nets round the north-east corner of the merge band once more, and the repeaters that
its design repair put on them are the seven pins over slew. The router used little
of the upper layers (M5 19.4 mm, M6 29.2 mm, M7 0.2 mm of signal wire against
113 mm on M4). The next step is to place the cand registers and the output gate
beside the merge root, or the root beside the column, so that these nets are short
before any reroute, and to read why M7 carries almost no signal wire. The hold
misses are seven SRAM write-data inputs of level 4 at FF.

The project's own checks, run by ``make signoff`` in the same checkout after the
sign-off command::

   PASS  tks_tile                   FAIL  tks_top
   PASS  top_check_bumps            PASS  top_check_bumps_fails
   PASS  tile_scan_flush            PASS  tile_scan_flush_fails
   PASS  top_scan_flush             PASS  tile_reset_xcheck
   PASS  tile_reset_xcheck_fails    PASS  top_reset_xcheck
   FAIL  vt_mix                     PASS  vt_mix_fails
   FAIL  flat_timing_func_SS        FAIL  flat_timing_func_FF
   PASS  flat_timing_shift_SS       FAIL  flat_timing_shift_FF
   signoff: 11 passed, 5 failed

Its own top sign-off failed ``clocks`` and ``goals`` on the same stale pending rows.
The scan flush shifted 3 tile chains and 32 top chains, and the reset X check passed
at both levels. Flat timing, on both levels' final netlists and extractions, read the
same as the top's sign-off: setup -237.7 ps at SS and +189.8 ps at FF, hold +9.6 ps at
SS and -2.1 ps at FF in functional mode, and in shift mode hold +29.9 ps at SS and
-0.9 ps at FF.

.. table:: Vt mix of run P11g (final netlists, without taps, fill and decap)

   ===========================  ========  ===========  ===========  ==========
   Level                        Cells     LVT          RVT          SLVT
   ===========================  ========  ===========  ===========  ==========
   tks_tile                     11,573    67.0%        32.0%        1.0%
   tks_top                      49,534    62.7%        35.9%        1.5%
   block, 8 tiles and the top   142,118   65.5%        33.3%        1.1%
   ===========================  ========  ===========  ===========  ==========

The top's leakage went from 1,395.14 to 1,333.13 uW at SS and from 841.16 to
832.69 uW at TT (tile: 182.09 to 128.12 uW and 20.05 to 12.94 uW). ``vt_mix`` met the
mix at both levels and failed on named paths of the top, whose "after" is the final
netlist behind the ECO's reroute: heap level 2's writes at -15.3 ps of setup at SS
(+31.3 ps before the recovery), and the merge node's compare-and-pop at -100.3 ps of
setup at SS and -1.7 ps of hold at FF (+14.1 and +1.1 ps before); the heap root's
compare (+59.1 ps) and the threshold relay (+16.0 ps) met. ``make signoff`` took 119
minutes from the clock tree stage on.

The view agreement (``make view-agreement``, functional mode) ran on P11g after the
sign-off above. It fails at both corners: at SS, 437 checks at tile
pins within 100 ps of zero slack differ by more than 5 ps between the tile's views
and flat timing, the largest setup at tile 6's ``out_ready`` (-43.5 ps, flat below
the view) and the largest hold at the tile outputs (-23.4 ps at tile 1's
``out_score[0]``, flat below the view, since a view holds one clock-to-output table
from the late analysis); at FF 890 differ, the largest by 15.5 ps of hold at
``core_rst_n``. The worst slacks of flat timing equal those of the top's sign-off
through the views, but the views do not agree within 5 ps at the tile pins.
