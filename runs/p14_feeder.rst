.. ---------------------------------------------------------------------------
.. p14_feeder.rst : run record of P14f, feeder bank sets and threshold relay
.. ---------------------------------------------------------------------------

==============================================================
Run P14f: feeder bank sets held in their spans, relay placed
==============================================================

The top's feeder regions were database regions without a group, which the global
placer does not read, and synthesis shared registers of equal input between the
banks. In P13b's placement 99 bank registers stood outside their tiles' spans, up
to 246.3 um away. P14f keeps those registers one a bank, places each bank's set by
rule, and gives the threshold relay a place of its own. It was run through the
clock tree stage on P13b's build, with the tile views of P13b, and its global route
stopped on congestion.

Shared registers
================

After flattening, ``opt_merge`` took registers with the same inputs for one. The
feeders' run, abort, reset, tile reset and threshold valid registers (11 a bank)
came out as one set at bank 0, and the merge nodes' four abort registers as one copy
in leaf 0. Synthesis now sets ``keep`` on every register of the feeders and merge
nodes (``synth_keep_registers``) before the generic synthesis. The tile's netlist is
unchanged (the same file, byte for byte).

The synthesis statistics of the top, before and after, are:

==============  =========  ========
Figure          P13b       P14f
==============  =========  ========
Cells           31,796     32,133
Flip-flops      9,077      9,178
==============  =========  ========

The 101 flip-flops are 77 in banks 1 to 7 and 24 in the merge nodes other than
leaf 0.

Bank sets and relay
===================

A bank's set is the registers that drive its tile's feeder pins or the bank's own
ports, through buffers and inverters (161 a bank). Global placement runs once, each
set is moved into its span (2.0 um in from each side) and fixed there, the relay is
put at its point, and an incremental pass places the rest around them. After
legalization a register past its span's edge is moved back and legalized again; none
was in P14f. The relay's 27 registers (``threshold_relay``) are found by name, since
they take the names of bank 0's relay inputs; the registers that feed them, at the
heap root, stood at (284.2, 49.0) um after the first pass, so the relay went to
(208.8, 4.9) um, halfway to the strip's middle (``7_bank_sets.rpt``).

``make top-check-banks`` (``flow/check_banks.tcl``) reads the sets from the
database and fails on a register outside its span. Its count of bank registers
outside their spans is as follows (a shared register of P13b counts once in each bank
it drives):

==========  ==============  ===========
Stage       P13b            P14f
==========  ==============  ===========
Placement   99 (246.3 um)   0
Clock tree  not run         0
Final       99 (246.3 um)   not built
==========  ==============  ===========

``make top-check-banks-fails`` reads the same database against spans one tile east
and failed as it must (1,288 registers outside on P14f's placement).

In the layout picture of the placement (``9_place.png``) the strip holds eight
clusters of cells, one under each tile, broken at the channels. The relay cannot be
told apart in the picture; by the check's report its registers stand at x 206.7 to
210.7 um and y 2.2 to 6.2 um, in the strip under tile 6.

Timing
======

Figures are in functional mode with placement parasitics, setup at SS and hold at
the corner given. Placement has ideal clocks. The clock tree figures come from
``scripts/feeder_paths.tcl`` on each run's ``10_cts`` database. The port-register
skew is the clock tree report's spread of core_clk port registers off their mean.

=====================================  =========  ==========  =========  =========
Figure                                 P13b       P14f        P13b       P14f
                                       placement  placement   CTS        CTS
=====================================  =========  ==========  =========  =========
Setup, worst (ps)                      -14.3      -3.3        -64.2      -33.1
Setup, total (ps)                      -128.5     -11.4       -14,363    -719
Relay, into it (ps)                    +347.5     +124.9      +297.5     +165.6
Relay, from it (ps)                    +236.5     +33.4       -3.0       -28.1
Relay hold, FF (ps)                                           -47.0      +8.3
Feeder inputs, worst tile (ps)         -2.4 (4)   +40.5 (5)   -64.2 (4)  -33.1 (0)
Feeder inputs, hold FF (ps)                                   +66.8      +72.1
Port registers off mean, SS (ps)                              53.1       53.0
Port registers off mean, FF (ps)                              24.0       23.0
=====================================  =========  ==========  =========  =========

The relay's worst path at the clock tree runs from ``relay_thr_valid`` to the
threshold clock gates of merge leaf 0, at the west end of the north band: the
relay in the strip is about 280 um of wire from them, and the enable check of the
clock gate takes 88.5 ps. In P13b the relay stood in the east column at x 280 um,
and the same path read -3.0 ps at this stage. Its clock now comes from the strip's
branch for all 27 registers, where P13b fed 18 of them from the register tree, so
its hold paths no longer miss.

Every bank register is clocked from the strip's branch at the clock tree (1,288 of
1,288, against 1,240 in P13b). The branch's ``feeder_bank`` finds the registers by
name and does not match the kept ``g_bank[N].tile_*`` registers, which reach the
branch only because they share leaf buffers with registers that it does match.

Global route
============

Global route stopped on congestion after its 30 extra iterations (GRT-0116), where
P13b's routed without overflow:

==========  =====================  ========  =========
Run         Wire (um)              M4 use    Overflow
==========  =====================  ========  =========
P13b        415,093                35.5%     0
P14f        441,803                39.5%     132
==========  =====================  ========  =========

The overflow lies over tile 7 (x 233.7 to 265.1 um): 110 of the 126 reported
places at y 34.8 to 53.6 um and 16 in the merge band above it. Two merge-band nets, ``net8314`` (the root's ``head_entry[4]``) and
``_01795_`` (middle node 1's ``head_entry[18]``), were detoured south over the
tile, where the top has no horizontal track, so the merge band over tile 7 is
full. A trial global route of P14f's clock tree
database with the relay's 27 registers moved back to P13b's place in the east column,
(279.6, 42.4) um, and legalized, with the stage's own layer adjustment and 30
congestion iterations, still ended with 161 overflows and 445,936 um of wire. The
cause is found below.

Cause and fix of the congestion (P14g)
======================================

The three changes were separated on P14f's netlist. Each placement was given a
trial global route with the stage's layers and layer adjustment, 30 congestion
iterations and no pin access, with the few nets of more than 400 pins set aside.
On the clock tree databases this trial reads P13b at 0 overflows (413,629 um)
and P14f at 57 overflows (438,253 um), so it separates the two as the stage does.

===================================  ===========  ============  ==========  ==========
Placement                            HPWL (um)    Trial wire    Extra       Overflow
                                                  (um)          iterations
===================================  ===========  ============  ==========  ==========
P13b                                 254,124      371,388       6           0
(a) kept registers only              259,034      377,834       12          0
(b) kept registers and bank sets     260,262      378,941       12          0
P14f, relay in the strip             266,161      389,862       30          0
P14g, relay in the root's column     261,446      380,048       12          0
===================================  ===========  ============  ==========  ==========

The kept registers and the bank sets cost little wire, and the relay in the strip
costs the rest. The global placement is the same in (b) and P14f, because the
incremental pass after the sets are moved finds every cell placed and skips
(GPL-0156), so the two differ only in the relay. Its fan-out trees, followed
through buffers from its 27 registers, have 18,005 um of net bounding box in P14f's
clock tree database against 12,069 um in P13b's. From the strip under tile 6 these
trees climb over the tiles into the merge band and run along it, and the band over
tile 7 is where the overflow lies. The earlier trial with the relay moved back at the
clock tree kept the buffers that placement had built for the strip, so it still
overflowed.

The relay now stands in the heap root's column, at the mean x of the registers that
feed it and halfway in y between the middle of the strip and the middle of the merge
band, (284.2, 57.8) um. Its wires down to the banks and up to the merge nodes are
then equal, and none of them crosses the tile row. Left free in variant (b), the
placer had put it at about the same place, x 270 to 280 um and y mean 51 um.

P14g is this branch's flow from synthesis (the same netlist as P14f, byte for byte)
through global route. Its first global route has no overflow. Variant (b) went
through the clock tree and the first global route in a second build and was stopped
during repair:

==========  ===========  ========  =========  ==================  ==================
Run         Wire (um)    M4 use    Overflow   Setup SS before     Hold FF before
                                              repair (ps)         repair (ps)
==========  ===========  ========  =========  ==================  ==================
P13b        415,093      35.5%     0          -62.8               -26.3
P14f        441,803      39.5%     132        not reached         not reached
(b)         431,910      36.8%     0          -306.7              -115.2
P14g        432,937      36.8%     0          -411.0              -113.2
==========  ===========  ========  =========  ==================  ==================

All three first routes used the 30 congestion iterations (P13b 29), so the margin of
the merge band is small in every one of them.

P14g's stage then completed its two repair rounds with no overflow in either route.
Its final figures, with global-route parasitics and ``scan_en`` held at 0
(``11_global_route.rpt``), against P13b's at the same stage, are:

==========================  ===========  ===========
Figure                      P13b         P14g
==========================  ===========  ===========
Wire (um)                   424,236      437,620
Overflow                    0            0
Setup SS, worst (ps)        -113.6       -6.9
Setup SS, total (ps)        -1,144.1     -10.3
Hold FF, worst (ps)         -20.7        -32.0
Hold FF, total (ps)         -3,768.0     -5,855.0
==========================  ===========  ===========

Before repair the worst end point was merge root's ``u_out_gate.u_icg/ENA`` (-267.0
ps after the first design repair). With placement parasitics on P14g's global route
database (``scripts/feeder_paths.tcl``) the relay reads -47.6 ps from it and +341.4 ps
into it at SS, -34.2 ps and -45.3 ps of hold at FF, and the feeder inputs' worst is
-16.6 ps at SS (tile 0) and +63.6 ps of hold at FF. ``make top-check-banks
BANK_STAGE=11_global_route`` passes.

At the clock tree, with placement parasitics (``scripts/feeder_paths.tcl``), the
relay and the feeder inputs read as follows:

=====================================  =========  =========  =========
Figure                                 P13b       P14f       P14g
=====================================  =========  =========  =========
Relay, into it, setup SS (ps)          +297.5     +165.6     +330.8
Relay, from it, setup SS (ps)          -3.0       -28.1      -30.3
Relay, into it, hold FF (ps)                                 -42.1
Relay, from it, hold FF (ps)           -47.0      +8.3       -30.1
Feeder inputs, worst tile (ps)         -64.2 (4)  -33.1 (0)  -26.5 (4)
Feeder inputs, hold FF (ps)            +66.8      +72.1      +63.4
=====================================  =========  =========  =========

P14g's worst path from the relay runs from ``relay_query_abort[0]`` to merge leaf
3's ``aborted[0]``. The relay's registers take bank 0's feeder names, so the clock
tree stage (``feeder_bank`` in ``flow/cts_top.tcl``) hangs them on the strip's feeder
branch, now up in the heap root's column. The relay is clocked at 530.0 ps and the
merge node at 353.9 ps, and the data path takes 692.8 ps. The register tree would
remove that skew from the paths into the merge nodes and add it to those into the
banks, where hold must then be read. It was not tried.

``make top-check-banks BANK_STAGE=10_cts`` passes on P14g (0 of 1,288 registers
outside their spans, the relay at x 282.9 to 285.6 um and y 55.6 to 58.9 um), and
``make top-check-banks-fails BANK_STAGE=10_cts`` fails as it must (1,288).

Not run
=======

The relay's worst path from it is no better than in P14f (-30.3 ps at the clock
tree), and its clock was not moved to the register tree. Detailed route, the ECOs,
the final outputs and ``make signoff`` were not run, so the check has not read a
final database.
