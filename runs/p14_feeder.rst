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
full. The relay is not the cause on its own. A trial global route of P14f's clock tree
database with the relay's 27 registers moved back to P13b's place in the east column,
(279.6, 42.4) um, and legalized, with the stage's own layer adjustment and 30
congestion iterations, still ended with 161 overflows and 445,936 um of wire. The
kept merge-node registers, which add logic in the band, and the placement around the
fixed bank sets remain to be separated.

Not run
=======

Detailed route, the ECOs, the final outputs and ``make signoff`` were not run, so
the check has not read a final database of P14f. The relay's path into merge leaf 0
and the congestion of global route are open.
