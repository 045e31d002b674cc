.. ---------------------------------------------------------------------------
.. p16_closure.rst : run record of P16, the RTL mends laid out
.. ---------------------------------------------------------------------------

====================================================
Run P16: commands at a cfg reset and the heap's rate
====================================================

Two defects of the top's RTL were mended together, to be laid out in one build of
the top on the unchanged tile. A START or ABORT that the register file accepted
at the cfg edge where the cfg reset takes effect was answered OKAY and never acted,
and the heap made 0.60 to 0.77 insertions per cycle while two or four queries
filled their heaps, where the specification asks for one. The bench's ``workload``
run was set to the sustained workload as the requirement states it, 1,000 beats of
each of four queries on every bank.

RTL changes
===========

The specification's RTL freeze (section 10) names each change with its reason.

.. table:: RTL changes of P16

   ==================================  ==========================================  ===============
   Change                              Reason                                      Bench run
   ==================================  ==========================================  ===============
   Query control counts a command      the register file still accepts a write     ``cfg_reset``
   toggle changed in the first core    at the edge where its reset rises and
   cycle of the cfg reset              answers it OKAY
   Issue stage sends query_hold and    one registered ready for all four queues    ``single``
   query_want to the merge nodes,      let a full queue stop every other query,
   which send no candidate of a held   and the heap issued every second cycle
   query, let a tail pass a held
   head and prefer a wanted query;
   queues of eight, no root ready
   Each merge node registers the two   query_hold reached leaf 1 after 290 ps of   placement of
   vectors again                       wire and 565 ps of pick logic followed      P16a
                                       (-64.8 ps, ideal clocks)
   ==================================  ==========================================  ===============

Bench figures
=============

The new checks were written from the specification and the interface and run on
the RTL before and after the mends (bench runs at the commits named).

.. table:: Bench figures before and after

   ==========================================  ==============  ==============
   Figure (bench run)                          Release 1.0     P16
   ==========================================  ==============  ==============
   Command at the cfg reset edge (cfg_reset)   START and       every phase
                                               ABORT lost at   acts or ends
                                               edge 0          without a
                                                               response
   Two-query fill (single)                     0.711           0.914
   Four-query fill (single)                    0.755           0.926
   Overtaking, first insertion (single)        4,816 cycles    31 cycles
   Overtaking, rate (single)                   0.501           0.985
   Sustained workload as written (workload)    43.57           46.36
   ==========================================  ==============  ==============

Both fills stay below 0.95, so they are figures held by goals of the top's sign-off
configuration and listed in ``signoff/pending``, with the sustained acceptance. In
the two-query fill a query's candidates stood at the head of some tile in 96% of
the cycles while its queue at the heap was empty in a third of them: each tile
sends its blocks in their order of arrival and each node input holds two entries,
so the candidates of a held query fill the tree's buffers. Variants tried in
simulation only, on seed 1 (two-query and four-query fill): the hold alone with
four entries 0.674 and 0.877; hold and want with eight entries 0.825 and 0.950; with
the tail passing 0.914 and 0.969; with sixteen entries 0.894 and 0.939. Registering
the vectors in the nodes, which placement required, moved the four-query fill to
0.926. The bench, coverage and mutants passed on the final RTL
(``signoff run --only lock,design,bench,coverage,mutants``); its survivors in the
merge nodes (28 and 31) got the merge-order and held-pass checks of the ``single``
run, each seen to fail with its mutant applied by hand.

Build P16a
==========

P16a built the top from synthesis with the first steered RTL (the vectors not yet
registered in the nodes). At placement, with ideal clocks, ``query_hold[2]`` to
leaf node 1's output register read -64.8 ps, which gave the third change above.
Its clock tree stage then failed. An inverter between bank 7's ``tile_valid``
register and tile 7's ``in_valid`` also drove the beat counters' adder, and the
placer had left it at the strip's west end (x 27 um) by that adder, 400 um of wire
on the input's 120 ps budget: the setup repair stopped at -278.1 ps on that pin.
The hold repair then inserted 7,371 buffers, most at the strip's bank inputs, and
legalization failed on 804 cells in the strip (DPL-0036). Three flow changes
followed, none of which any earlier build had needed:

- the bank sets take the buffers and inverters on the paths from the feeder
  registers to the tile pins and bank ports, so that the placement stages move
  them into the span with the registers (a repeater that two banks share is left);
- the clock tree stage brings the feeder branch and leaves to 20 ps ahead of the
  registers' mean arrival, where the timing ECO holds them;
- its last legalization may move a cell four times the default distance along the
  strip.

The timing ECO was changed before either build reached it: it routed every net
globally afresh after its repairs, which in P15c detoured the merge root's nets into
the cand registers down a channel (+6.8 ps on estimates, -177.3 ps once routed). Its
repairs now run inside an incremental global route, only the nets whose pins
changed or moved get new guides, and every other net keeps the guides of the global
route stage that its routed wires followed. All signal wires but the clock nets'
are then taken off and routed again along the guides.

Build P16b
==========

P16b built the top from global placement on with the final RTL and the bank set
and strip changes. Placement read -24.3 ps in functional mode (heap level 5's flag
registers), and the feeder inputs of the tiles no longer led the list (P16a:
-146.7 ps at tile 7's ``in_valid``). Its clock tree stage ended with setup repaired
to -30.7 ps at tile 4's ``in_valid`` (21 endpoints), and the hold repair put 10,743
buffers in: 4,255 in the strip, whose cell area rose from 997 um2 at placement to
1,370 um2, 1,632 in the merge band and 4,856 in the east column. The strip's
registers came to 7.7 ps after the mean at SS rather than 20 ps ahead, since the
leaf delays overshoot. The wider legalization passed, but it did so by moving
cells far:

::

   total displacement     153175.8 u
   max displacement           61.2 u
   original HPWL          432289.0 u
   legalized HPWL         552814.9 u
   delta HPWL                   28 %

The stage also left 27 slew misses up to 426 ps (among them the ``core_rst_n`` pins
of tiles 3, 6 and 7 at 345 to 388 ps) and port registers up to 91.8 ps off the
mean at SS, which the later stages repair or hold to 45.5 ps. The global route
stage's first route then used all 30 congestion iterations in 57 minutes and
stopped the stage:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              409227        384670           94.00%            12 /  3 / 91588
   M3              559599        464779           83.06%             3 /  9 / 65971
   Total          2325396       1605002           69.02%            40 / 33 / 316301
   [INFO GRT-0018] Total wirelength: 1199070 um
   [ERROR GRT-0116] Global routing finished with congestion.

P15c's first route had used 27 iterations for 425,847 um. The strip's lead and the
wider legalization were both taken out of the flow again. The wider window turned
a failed legalization into a scattered placement. The lead did not reach its aim,
since the strip's leaf delays overshot the target by 27.7 ps, and the build gave
no sign that it lowered the count: the strip alone held 4,255 hold buffers, and
the count of P16a's strip was not read. Read after the revert, on P16b's clock tree
database, 3,604 of the strip's hold buffers sit on the bank score inputs ahead of
the feeder registers, 575 between two registers of the strip and 76 on the other
bank inputs, and none on the feeder registers' paths into the tiles, whose hold
kept 53 ps at FF in run P10b (as the timing ECO's comment gives it). The revert was therefore
made on a reading that this count does not support. The bank sets' repeaters
stay.

Tile sign-off (P16t)
====================

The tile's RTL and flow are release 1.1's, unchanged. Built from commit
``f3156f7`` and signed off with ``--record`` at ``ef9150b``, it gives
``SIGNOFF PASS tks_tile`` (25 passed) with the changed bench: setup +19.2 ps and
hold +5.4 ps, P14a's figures, and 1.683 mW on the workload as written (1.167 mW on
the eight-fold one in P14a). ``runs/signoff.csv`` holds its figures.

Where the top stands
====================

The top of release 1.1 with the mended RTL has no routed database. Both builds of
P16 fail in or after the clock tree stage on the feeder strip: its hold buffers do
not fit between the tiles' south edge and the core's edge. What the next build
needs is fewer hold buffers there, and the count above points at the bank inputs:
the strip's registers brought ahead of the mean in the clock tree stage, as the
timing ECO brings them 20 ps ahead, with leaf delays that stop at their target
rather than past it. The timing ECO with its incremental guides was reached by
neither build. The tile's RTL and flow are unchanged. It was built at commit ``f3156f7``, and its
sign-off with the changed bench (run P16t) gives P14a's timing figures.

What was not run: the timing ECO with incremental guides, the last ECO, the top's
sign-off, flat timing, the views' agreement checks and the hand-off views, all on
a top that reached neither routing nor extraction.
