.. ---------------------------------------------------------------------------
.. p15_closure.rst : run record of P15, the top of release 1.1 to sign-off
.. ---------------------------------------------------------------------------

=====================================================
Run P15: the top of release 1.1 placed and routed
=====================================================

Run P14b built the top of release 1.1 on P14a's tile and came out of routing at
-290.9 ps of setup and -120.3 ps of hold at SS (record of P14). Its clock-tree
database met setup on placement parasitics (+12.0 ps at SS, read with ``scan_en`` at
0 on that database), so the loss lay in routing. P15 found two causes, each judged at
the global route stage in a trial of its own (P15a to P15c), and then built the
design with both by ``make signoff`` (P15r).

Causes in P14b
==============

Two things were read on P14b's databases.

- **Congestion.** The first global route needed 29 of its 30 congestion iterations,
  where P13b's needed 11. A trial global route of P14b's clock-tree database,
  outside the flow and with its congestion report, left its overflow at tile 7's feeder pins at the strip's edge (x 255 um,
  y 7.4 to 8.0 um) and in the merge band over tile 7 (x 244 um, y 106 um). The
  iterations sent the merge root's nets round the band: the enable of the output
  gate (``_32515_``, AO21x1, from x 225 to x 277 um) came back at 41.6 fF and 469 ps of
  slew, ``place6044`` to ``_32397_`` at 44.7 fF, and setup fell from +12.0 ps to
  -295.7 ps. The global placement ran timing-driven only; the stock flow of the
  platform places routability-driven as well.
- **Clock branch over two regions.** The tree builder's clusters follow its own
  partition of the 3:1 outline. Net ``net8025``, driven by the repeater ``wire8034``
  at (174.9, 112.6) um in the merge band, fed eight leaf buffers in the band and three
  in the east column at (281, 74) um: ``clkbuf_leaf_42_core_clk_regs`` and the two SRAM
  leaves that are its twins. Its loads spread over 144 um, and the routed net came to
  67.5 fF, with 440 ps of slew at the east end and a leaf delay of 188.5 ps at FF.
  Register ``query_run[2]``, on that leaf, was clocked 170 ps late, which gave -83.3 ps
  of hold at FF at global route in P15b below. The same partition put a band leaf
  group of the gated tree (``net8018``, 134 um) over the same span.

Trials
======

Each trial built the top from synthesis on P14a's tile, in a build folder of its own
copied from P14b's.

- **P15a**, global route with ``-critical_nets_percentage 10`` (the worst tenth of
  nets by slack keep their routes through the congestion iterations) on P14b's
  netlist and placement: the first route came out the same as P14b's to the micron
  and the picosecond (432,834 um, -295.7 ps setup, -86.4 ps hold at SS), so the
  option does nothing here. It was stopped after its first route and is not part of
  the flow.
- **P15b**, global placement routability-driven (``place_routability_driven``),
  with P15a's option: the placer's congestion estimate read a weighted congestion of
  1.06 and inflated 0.02% of the area, and placement read -33.9 ps (P14b -18.3 ps).
  The first global route needed 14 iterations (423,899 um) and read -78.7 ps of setup
  and -46.9 ps of hold at SS before repair; after its two repair rounds -19.4 ps of
  setup and -68.4 ps of hold at SS (-83.3 ps at FF), and the only slew misses were at
  clock leaves: 375 ps at ``clkbuf_leaf_37_core_clk_regs`` and its two SRAM twins,
  again on a band net that reached the east column, and 322 to 335 ps at five leaves of
  the gated tree. Routed and extracted it read -30.7 ps of setup and -35.7 ps of hold
  at SS, -74.1 ps of hold at FF, with no DRC. It was stopped in its timing ECO once
  P15c's global route had ended without those clock misses.
- **P15c**, P15b with the tree's long branch nets split. A net of buffers alone whose
  loads spread over more than 100 um (width plus height), with three loads or more,
  is split in two about its two farthest loads; the half farther from the driver gets
  a copy of the driver, fed from the driver's input net and placed at that half's
  centroid, so that the long wire becomes the copy's input with one load. The tree
  stage split five nets (``10_cts.rpt``), among them ``net7985``, whose east-column
  leaf moved to ``wire7994_split`` at (282.7, 72.7) um, and the gated tree's
  ``net7978``, five of whose seven leaves moved to (282.3, 101.2) um. The first global
  route needed 27 iterations (425,847 um) and read -167.6 ps of setup before repair,
  -348.4 ps after the first repair round, and -21.7 ps of setup and -18.7 ps of hold at
  SS (-18.8 ps at FF) at its end (437,114 um), with no slew or capacitance miss.
  Routed and extracted, with no DRC: -64.0 ps of setup and -8.3 ps of hold at SS,
  -11.7 ps of hold at FF (P13b -36.9 ps, -21.8 ps).

The first route's figure before repair moved by up to 90 ps between P15b and P15c,
whose placements are the same, and each repair round of the stage routes every net
again: its rounds went from -78.7 to -173.8 to -19.4 ps in P15b and from -167.6 to
-348.4 to -21.7 ps in P15c. The stage's own figures are therefore read at its end and
once routed, not round by round.

P15c's two changes went into the flow (routability-driven placement at the top, and
the split in the tree stage) at commit ``e9d6827``. P15a's option was left out. P15c
itself still ran with that option and with the skipped placement pass below; P15r,
at ``e9d6827`` without either, came out the same as P15c at every stage it reached. The incremental placement
pass after the bank sets are moved, which the record of P14f describes as placing
the logic around them, was skipped by the placer in every run (GPL-0156: every cell
already placed), so it was taken out together with the fixed status that it was to
honour. The tile, which has no bank sets and no routability setting, came out the
same databases, byte for byte: from global placement through global route in a
scratch build with P15b's script, and through placement in P15r with the final one.

Build P15r and the ECO stages
=============================

``make signoff`` ran from commit ``e9d6827`` in the checkout of P14a (its tile's
stages kept: the changed global placement script reran the tile's global placement
and placement, whose databases came out the same files, byte for byte, so that every
later stage of the tile stood), with an empty
``HOME``. Its top came out the same as P15c's at every stage that it reached: the
same global route report, line for line, and the same routed extraction (the SPEF
differs in its date line only). It was stopped in its timing ECO once P15c had shown
the last ECO's outcome below, so that the cores served the trials.

On P15c's databases the ECO stages gave:

====================================  ================  ================
Stage (functional, worst at SS, and   P13b              P15c
hold at FF)
====================================  ================  ================
Global route, final                   -113.6 / -20.7    -21.7 / -18.8
Routed and extracted                  -36.9 / -15.3     -64.0 / -11.7
Timing ECO, after repair (estimates)  -12.1 / +10.0     +6.8 / +10.0
Timing ECO, rerouted and extracted    -237.7 / -2.1     -177.3 / -6.5
Last ECO, round 1                     -8.7 / +4.9       stopped
====================================  ================  ================

The timing ECO took out two delay buffers of the register tree (80 registers 43 to
47 ps late) and 657 of 8,367 hold buffers as surplus, repaired to +6.8 ps of setup
and +10.0 ps of hold on estimates, and routed the 6,591 nets whose pins changed or
moved again. Its reroute detoured the merge root's nets into the cand registers, as
in P11g and P13b: ``cand_id[15]`` came at the end of six repeaters (``wire16672`` to
``wire16676`` and ``wire19984``) that run from the band at (243.1, 107.2) um down the
channel between tiles 6 and 7 to the strip at (233.8, 4.6) um, up the east column to
(277.9, 62.6) um, back to the strip and up again, 360 ps of the path (-131 ps with
ideal clocks). The global route's repair had placed those repeaters along a route
that went through the channel.

The last ECO's first round repaired -177.3 ps to -40.9 ps on estimates (135 cells
resized, 2 cloned, 14 hold buffers), and its detailed route then stopped at 907
violations from its fourth iteration to its 64th (379 end-of-line keep-outs, 329
shorts), on new nets and the wires beside them in the channel between tiles 6 and 7
(x 232 to 234 um, M3) and in the band over tile 7; the stage failed on them, as it
should, and wrote no database.

A trial of the same round (P15e, on P15c's database, in a scratch copy of the stage)
then took the wires off the 323 signal nets named in those markers and routed them
again from their guides: the router went from 2,138 violations to 954, 926 and 907,
and held 907 again, so the markers come from the guides that the incremental global
route gives the new and changed nets through the channel and the band, not from the
detailed router's order. That retry is not part of the flow.

A second trial of the round (P15f) gave the incremental global route the channel
adjustment of P15x below before the new nets were routed. The router went from
2,046 violations to 901 and held 850 from its fourth iteration on, again in the
channel between tiles 6 and 7 (M3 at x 232.2 um) and in the band from x 210 to
260 um. The nets in the channel's markers were a new net of the round (140 markers),
the threshold relay's ``relay_thr_valid`` (113), which runs from the relay by the
heap root to every feeder's and merge node's threshold gate and whose gates'
enables the round was repairing (-29.7 ps at leaf 3's, -21.2 ps at bank 0's), and
the scan enable's branch to the strip (``net7935``, 25). It was stopped there.

``make top-check-banks`` passed on P15c's routed database and on its timing ECO's
(every register of the 8 banks within its span).

Trial P15x: channels between the tiles
======================================

The tiles block M1 to M6 over their whole outline, so a net between the strip and
the band can cross the tile row only in the 2 um channels (M3, M5) or over the tiles
on M7, which the routes of P15c used for 0.1% of its capacity. P15x took nine tenths
of the vertical capacity of M3 and M5 out of the seven channels in the global route
(``set_global_routing_region_adjustment``), from P15c's clock-tree database, so that
such nets would cross over the tiles. Its first global route needed all 30
congestion iterations and read -823.4 ps of setup at SS and -46.4 ps of hold at FF
before repair (431,313 um; P15c -167.6 ps, 425,847 um). It was stopped there and is not
part of the flow.

Where the top stands
====================

With P15c's two changes the top routes with no DRC at -64.0 ps of setup and -11.7 ps
of hold, within 27 ps of release 1.0's routed figures, but it has no final database:
the timing ECO, which routes every signal net again, and the last ECO, which routes
the nets that it changes, both send nets between the merge band and the east column,
or between the threshold relay and the strip, through the channel between tiles 6
and 7 and the band over tile 7. The tiles block M1 to M6, so those nets have the
channels (M3, M5) and M7 over the tiles to cross the tile row and the band alone to
reach the east column. What the next build needs is that junction's traffic kept
down (the merge root's compare logic and the cand registers on one side of it, the
relay's enables not routed through a channel) rather than a retry in the router;
the SRAM clock plan and the sign-off of release 1.1 wait on it.
