.. ---------------------------------------------------------------------------
.. specification.rst : block specification of Epernay-TKS
.. ---------------------------------------------------------------------------

==================================
Epernay-TKS block specification
==================================

Epernay-TKS is the top-k selection and reduction network of a near-memory
vector-search die. One block serves a group of eight DRAM banks. Each bank streams
eight 16-bit distance scores per cycle, and the block keeps the k best candidates of
each of four queries in flight and returns them on a results stream. The block is
built in ASAP7 at 1.1 GHz as eight copies of one hardened sorter tile (``tks_tile``)
under a top level (``tks_top``). The ports, registers and protocols are given in the
interface document. This document gives the structure, the rates, the clocks, the
floorplan and the budgets.

1. Figures
==========

The main figures of the block are listed below.

.. table:: Main figures

   ===================================  ==========================================
   Item                                 Value
   ===================================  ==========================================
   core_clk                             0.909 ns (1.1 GHz) at SS, 0.63 V, 100 C
   cfg_clk                              1.818 ns, core_clk divided by two
   Input rate                           64 scores per cycle (8 banks x 8 lanes)
   Heap rate                            one operation per cycle over all queries,
                                        one per two cycles within a query
   Heap queue                           4 entries per query
   Queries in flight                    4 (2-bit tag)
   k                                    1 to 127 per query
   Sustained acceptance (goal)          at least 56 scores per cycle, missed
                                        (section 3.1)
   Tiles                                8 copies of ``tks_tile``, orientation R0
   SRAMs                                2 x 32x46, 2 x 64x64, 2 x 128x64 (1R1W)
   Sorted blocks per tile               BLOCK_DEPTH = 6 (legal range 2 to 6)
   Credits per bank                     8 + BLOCK_DEPTH = 14
   ===================================  ==========================================

Release 1.0 is built from commit ``e55dd99``, by ``make signoff`` from a clean
checkout (run P13b): the tile byte for byte that of runs P10c and P11e, and the top
after a last ECO that also repairs the tiles' input paths to the views' optimism. It
was first named at commit ``89c1d58`` with the top of run P10d, then at ``ff13055``
with the top of P11g and at ``e92d4f6`` with the top of P12h, which P13b replaces:
P13b meets flat timing, which P12h missed by 2.6 ps. Both levels sign off, with the
release bars too, and flat timing passes at SS and FF in both modes. The views'
agreement with flat timing and the SRAM power of the drop analysis stay open in the
project's pending list.

2. Function
===========

2.1 Data flow
-------------

A beat from bank N enters the feeder register of bank N in a strip along the south
edge, and moves the next cycle into tile N. The tile drops the scores that fail the
query's threshold, attaches the candidate ID, sorts the survivors and buffers the
sorted block. It then sends the block's candidates one per cycle, best first, north
into the merge tree. Seven merge nodes join the eight streams into one, which feeds
the heap in the east column. The heap keeps the k best candidates of each query, and
its root, the k-th best, is returned to every tile and every bank as the threshold.
When every bank has ended a query, the heap is drained onto the results stream.

2.2 Tile pipeline
-----------------

The tile is a pipeline of eight stages and a buffer, each with its own valid bit.

.. table:: Tile stages

   ========  ================================================================
   Stage     Work
   ========  ================================================================
   T0        input register; credit check
   T1        filter: lane dead when its score is above the threshold or the
             query is aborted; row assigned; all-dead beats dropped
   S1 - S6   bitonic network over {dead, score, lane}, one compare-exchange
             layer per stage, ascending with dead lanes last
   Buffer    BLOCK_DEPTH sorted blocks; the next block is the oldest of
             another query than the last, or the oldest
   Output    one candidate per cycle; the rest of a block is skipped at its
             first candidate that is dead or fails the threshold
   ========  ================================================================

The buffer keeps its blocks where they are written and their age order in one bit
per ordered pair of entries, so that the head can take any block. Taking the oldest block of another
query than the last one, a tile that holds blocks of several queries sends them by
turns, and the blocks of one query still leave in their order.

A stage moves into the stage ahead whenever that stage is empty or moving, so a gap
left by a dropped beat closes, and a stalled sorter still has room for every beat
that holds a credit. The buffer accepts a block while it is not full, counted from
its own registers, so the ready chain from the buffer back to T0 is a ripple of
eight gates. The credits of a bank equal the tile's storage, 8 + BLOCK_DEPTH beats.
They must exceed the credit round trip, which is 6 cycles (bank to feeder, feeder
to T0, drop at T0, credit register, feeder credit register, bank), or a bank could
not send every cycle even when all its scores are dropped.

A beat with ``last`` is never dropped. It goes on as a block with an end flag, and
the output stage sends ``out_end`` for its query after the block's live candidates.
Neither the block skip nor a later threshold drop removes an end token.

Within one beat the bank and the row are common, so only {score, lane} is sorted,
and the row travels once per block.

2.3 Merge tree
--------------

Each merge node has two inputs and an output register. An input holds up to three
entries: the oldest in a head register, which feeds the key compare, and up to two
younger ones in slots, whose age order is kept by one bit per pair. Its ready is a
register per query. Toward a tile it is one bit, set for the query of the entry that
the tile offers, since the tile's next entry is mostly of the same block, and while
the tile offers nothing, set only when an entry of any query fits.

In each cycle each input acts on its oldest entry that is the oldest of its query in
the input and has an action. An end marker goes into the input's end flag for its
query, a candidate that fails its query's threshold or whose query is aborted is
dropped, and a live candidate whose query the output may take becomes the input's
front. The node sends one of the two fronts, or the end marker of a query once both
inputs' flags for it are set, which goes first. An end marker never blocks an input,
because banks may end their queries in any order. Candidates of one query leave an
input in their order, and no candidate passes an end marker of its own query.

Every link between two nodes carries a credit per query, as listed below, so that a
query whose candidates wait never fills a buffer that another query needs.

.. table:: Credit between the nodes

   ===================  ===============================================================
   Place                Rule
   ===================  ===============================================================
   Input ready for q    after the edge the input has a free entry, and when only one
                        is left, an entry of another query than q is among the others;
                        the entries are counted as if none left in the cycle, so that
                        the pop stays out of the ready's path
   Output, node         q is sent while the input ahead is ready for q, but not in the
                        cycle in which the output register moves on with an entry of q
   Output, root         q is sent while ``query_hold`` of q is clear, but not in the
                        cycle after one of q, since the issue stage takes the root's
                        output in every cycle
   ===================  ===============================================================

Two heads go by the better key. A front that passed an older entry goes by the upper
byte of its score. The order of candidates is otherwise free, since the heap's result
does not depend on it, and sending the better first only lowers the threshold sooner.
Every pair of candidates (the head and two slots of each input) is compared from the
registers at the start of the cycle, and the fronts only select among the nine
results, so that no compare waits on the credit ahead. The head register loads
through its own enable, without a clock gate, since its enable waits on the pick. The
lowest free slot loads the entry that the input offers while the head is in use, and
becomes valid only if the entry is taken and does not go to the head, so that the
slot's clock gate waits on neither the pick nor the credit.

An entry is compared with its query's threshold as it arrives, the head again in every
cycle, and one slot of each input by turns. The results are registered, so a drop
acts on a threshold one cycle old, which is safe because a query's threshold only
falls.

The issue stage sets ``query_hold`` of a query in the cycle in which its queue holds
two entries or more (QUEUE_DEPTH - 2), and the root registers it, so the root sees
the hold one cycle after the count. Since the root never sends one query in two consecutive cycles, at
most one more candidate of the query arrives, and a queue holds at most three of its
four entries.

2.4 Heap
--------

The heap is one pipelined max-heap of seven levels, shared by the four queries, with
127 nodes per query. A node holds a candidate key and two flags. An empty node is
worse than any real candidate, and an absent node is better than any, so it never
rises. At the start of a query its nodes with a level-order index below k are set
empty and all others absent. The first k insertions therefore fill exactly k nodes,
and from then on the root holds the k-th best key.

An insertion replaces the root when its key is better and sinks by swapping with
the worse child at each level. A pop replaces the root by an absent entry, which
sinks, and emits the old root. Levels 0 to 3 are flip-flops. Levels 4, 5 and 6 hold
node pairs in two SRAMs each, one for the left and one for the right node of every
pair, addressed by {query, pair}. The empty and absent flags of the SRAM levels are
flip-flops, so a start takes one cycle.

Stage L compares the entry that sinks with the two children at level L+1, writes
level L, and selects the child whose pair level L+2 must be read in the next cycle.
That compare drives the SRAM read address directly. Levels 2 to 5 are written one
cycle after their compare, so that the compare ends at a few registers, and a
registered bypass serves a read of a word whose write is still pending. Levels 0, 1
and 6 are written in the cycle of their compare.

Two operations of one query enter the heap at least two cycles apart. With one
cycle between them, level 1's write would depend on level 2's write in the same
cycle, and so on down to the level-6 SRAM data, about 1.1 ns against the 0.88 ns
left in the cycle. With the spacing, every bypass between levels is a register.

The issue stage keeps a queue of four entries per query (QUEUE_DEPTH), which
holds candidates and end markers in their order of arrival, and takes a different
query each cycle. It therefore issues every cycle whenever two queries have work in
their queues, and every second cycle for one query alone. It tells the merge root
which queues are nearly full (section 2.3). The rates that this reaches are given in
section 3.2.

2.5 Query control and drain
---------------------------

A start takes one issue slot of the heap, so at most one root changes in a cycle and
one threshold update is sent per cycle. When the end marker of a running query
reaches the head of its queue, the query is drained: k pops, the worst first. Pops
are issued only with space reserved in the result FIFO. Only real entries are sent,
and the last pop carries ``res_last``. Drains are served one query at a time.

3. Throughput
=============

3.1 Sustained workload
----------------------

The requirement sets the sustained workload as k of 100 and four queries of 8,000
uniformly random beats each. A beat is one bank's eight scores, so the workload is
32,000 beats and 256,000 scores, 1,000 beats of each query on every bank. The four
queries start together, and each bank sends their beats interleaved at random. The
block must accept an average of at least 56 scores per cycle on it, which is at
most 4,571 cycles.

The heap's rate of one insertion per cycle limits this. Filling the four heaps
takes 400 insertions, at least 400 cycles. With an exact threshold, a query that
has seen m scores inserts its next score with a probability of about k / m. After n
scores over the four queries, each new score therefore costs about 400 / n
insertions, and acceptance can grow only as n / 400 scores per cycle. From 400
scores it reaches the input rate of 64 per cycle at 25,600 scores, after
400 ln 64 = 1,664 cycles, and the remaining 230,400 scores take 3,600 cycles. The
workload thus needs about 5,660 cycles, about 45 scores per cycle. Counted from
the scores that the block can hold when the fill ends, about 1,400 with the 400
inserted, the middle step shortens to about 1,160 cycles, and even that gives only
about 50 scores per cycle.

The bench (run ``workload``) measures accepted scores over the cycles from the first
offered beat to the last accepted one. The block accepts 46.49 scores per cycle
(5,506 cycles, seed 1) and misses the goal of 56.

3.2 Heap rate
-------------

While a heap fills its root is empty, so every candidate that reaches it is an
insertion. Over a fill of two or more heaps the heap must take at least 0.95
insertions per cycle, which allows for the fill's first cycles. In the overtaking
case, query A sends on bank 0 candidates that are each better than all before them
and query B sends worse ones on bank 7, and B must not wait for A. The bench's
``single`` run measures the cases below (seed 1), and at its end the random fills on
six seeded draws of the traffic: Q_K 127 on two tags, then k 100 on four, then again
k 127 on two other tags, every bank sending one
beat per cycle whenever it holds a credit, each beat of one of the tags at random,
150 to 250 beats per bank and tag, with scores uniformly random over 0 to 0xFFFF.
The bench's ``tag_pointer`` run sends the same rows and scores on six draws, fills
of two queries at Q_K 127 on tags 1 and 2 and then on tags 3 and 0, with every bank
choosing the tag of each beat by a pointer over the four tags: the beat is of the
first started tag at or after the pointer that still has beats, and the pointer
then moves to a random tag or to the next one with equal chance, so tag 1 takes
about three beats in four of tags 1 and 2. The block misses the bound on that
traffic.

.. table:: Heap insertion rate

   ==============  ===================================  =================  ===============
   Case            Traffic and measure                  Bound              Measured
   ==============  ===================================  =================  ===============
   Two queries     k 127 each, first 254 insertions     0.95 per cycle     0.958
   Four queries    k 100 each, first 400 insertions     0.95 per cycle     1.000
   Random, two     first 254 updates, in the first and  0.95 per cycle     0.969 to 1.000
   queries         in the last fill of each draw
   Random, four    first 400 updates                    0.95 per cycle     0.998 to 1.000
   queries
   Pointer, two    first 254 updates, in both fills of  0.95 per cycle     missed: 0.749
   queries         each draw                                               to 0.969 and
                                                                           0.778 to 0.934
   Overtaking      B's first insertion after its first  32 cycles          23 cycles
                   beat
   Overtaking      insertions while both queries work   0.95 per cycle     1.000
   Merge order     two candidates at each node, k 1:    one update a pair  14 of 14
                   the better must go first
   Held pass       another query's beat behind a held   32 cycles          23 cycles on
                   head at a leaf, to its first update                     every bank
   Held pass       the same one cycle behind an         32 cycles          24 to 25
   behind a        aborted query's end token, on every                     cycles
   marker          bank
   Root pass       eight candidates of another query    60 cycles          51 cycles at
                   through a middle node whose root                        every offset
                   input holds a held query's entries,
                   to the eighth update
   Slot order      eight candidates of one query, each  one update each    8 of 8
                   better than the last, through a
                   leaf input whose head is held
   Buffer turns    another query's beat behind five     11 insertions      8 on every
                   blocks of a filling query on one                        bank
                   bank: the filling query's
                   insertions before its first update
   ==============  ===================================  =================  ===============

The bound of the overtaking and held-pass cases is the 22 cycles of a lone insertion
from the feeder to ``bankN_thr`` and 10 cycles in which the nodes on B's path and the
issue stage may send A's candidates first. The root pass adds 4 cycles for each of
the other seven candidates, one turn of the one entry that the root's input keeps
free: up to 2 cycles until the root sends it, 1 for the registered ready and 1 in the
middle node's output register. A beat that directly follows a held query's beat on
the same bank waits in its tile until the held block has left, and is not bounded so
(34 cycles in the bench's measure). In the buffer-turn case only the eight
candidates of the block at the tile's head may come first, since the later blocks
leave the tile behind the other query's block on the same leaf input. A tile that
turns one block late gives 16, and one that keeps its blocks in age order 40.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

.. table:: Clocks

   ==========  ==========  ===========  =====================================
   Clock       func        shift        Registers
   ==========  ==========  ===========  =====================================
   core_clk    0.909 ns    10 ns        every datapath register, tiles included
   cfg_clk     1.818 ns    10 ns        AXI4-Lite register file
   ==========  ==========  ===========  =====================================

cfg_clk is divided from core_clk outside the block, with rising edges aligned to
every second rising edge of core_clk. The two clocks are timed as related clocks and
no synchronizer lies between them. The alignment error at the pins that the clock
generator must hold is given in the integration notes, and the constraints add it to
the uncertainty between the clocks. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both clocks, with derates of 5% early and late. The SRAMs have a typical
view only and are derated by 10% (integration notes, section 6).

The core_clk port is at the middle of the north edge. The top's tree reaches the eight
tile clock pins, at the middle of each tile's north edge, earlier than its own
registers by the tile's insertion delay, so that the tiles' registers, the top's
registers and the SRAM clock pins are clocked together. The tile pins hang on a branch
of their own from the port, and each SRAM clock pin on a leaf buffer of its own in the
register tree. cfg_clk's tree in the east column has a delay at its root, so that its
registers on paths to and from core_clk are clocked with the core_clk registers at the
other end of those paths.

4.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held at 1 and both
clocks run at 100 MHz. In ``func`` it is held at 0.

4.3 Resets
----------

Each domain has an active-low synchronous reset, registered where it enters and
carried to every register through a pipeline (four stages for the core domain, two for
the cfg domain). The minimum lengths and the behaviour of each reset alone are given in
the interface document, section 6.

5. Floorplan
============

5.1 Regions
-----------

Data flows north through the tiles and east along the north band to the heap.

.. table:: Regions of the top level

   ===============  =========================================  =============================
   Region           Place                                      Contents
   ===============  =========================================  =============================
   Feeder strip     south edge, under the tiles                bank pins, feeders, relays,
                                                               credit and threshold registers
   Tile row         above the strip, west to east              tiles 0 to 7 in R0, channels
                                                               of 10 um at most
   Merge band       north edge, above the tiles                leaf nodes over tile pairs,
                                                               level-2 nodes over tiles 1-2
                                                               and 5-6
   East column      east of tile 7, full height                merge root, heap, SRAMs,
                                                               drain and result FIFO at the
                                                               south, AXI4-Lite and control
                                                               at the north
   ===============  =========================================  =============================

Each bank's feeder set is the registers that drive its tile's feeder pins
(``in_score``, ``in_qid``, ``in_last``, ``in_valid``, ``qrun``, ``qclear``,
``thr_score``, ``thr_qid``, ``thr_valid`` and ``core_rst_n``) or the bank's own output
ports (``bankN_credit`` and ``bankN_thr*``), through buffers and inverters only. Every
register of a set must lie in the strip under its own tile, within the tile's width
plus half the channel to each neighbour (1.08 um), so that adjacent spans meet.
Synthesis keeps one copy of each register that
the RTL gives per bank or per merge node, so that no bank shares a register with
another. Each set holds 161 registers.

The strip holds only the bank sets, the cells whose every load lies in a set (the
feeders' clock and reset gates and the repeaters from the relay and the ports), the
spare groups and the tiles' tie cells. After the global pass every other cell in it
is placed again, by an incremental pass with the strip blocked, since the placer
otherwise fills the strip with heap logic where the east column is full (run P17b:
2,226 such cells, 335.8 um2, with the first global route's overflow along the
strip).

The threshold relay belongs to no bank, because it drives every bank and every merge
node. It is placed in the heap root's column, at the mean x of the registers that feed
it, and halfway in y between the middle of the strip and the middle of the merge band.
Its wires down to the banks and up to the merge nodes are then of equal length, and
neither crosses the tile row. A relay in the strip sends its wires to the merge nodes
over the tiles into the merge band, and in run P14f they filled the band over tile 7,
so that global route failed. In run P14g its 27 registers were held at (284.2, 57.8) um.

5.2 Pins
--------

All wide interfaces are on the south edge in the bank fabric's order: banks 0 to 7
from west to east, then the results stream. Each bank's 152 pins lie within its
tile's span. The north edge carries AXI4-Lite, the clocks, the resets and scan. The
pin-order file of the project gives the exact order, and the floorplan reads it.

5.3 Layers
----------

Tiles route on M1 to M6, with supply pins on M6. The top routes signals on M1 to
M7, and M7 crosses the tiles. M8 and M9 carry power only. The tile's abstract blocks
M1 to M5 over the whole tile and M6 only under the tile's own M6 shapes (its supply
straps and 119 um of signal wire), so that the top's horizontal wires cross the tile
row on M6 between the straps; the top's own M6 straps stay off the tiles. The tile's
timing views do not count the coupling of those wires to the tile's M5 and M6 wires.

5.4 Spare cells
---------------

Both levels carry groups of spare cells, so that a logic fix can be made by a change
of the metal layers alone. A group holds the cells below, all in RVT for their
leakage. Each cell has its own TIELOx1 beside it, which holds all of its inputs low
and is cut away by the fix that uses the cell. The outputs of the combinational
spares are left open. The spare flip-flops hold D low, are clocked from core_clk's
tree and are stitched into the scan chains like every other flip-flop. The mix
covers the usual small fix: a register with two or three gates of next-state logic,
an inversion and a select. Flip-flops make up 29% of the tile's cells, and the
groups give them 2 of 11 spares, since a fix more often changes logic than adds
state.

.. table:: Cells of one spare group

   ==========  =====  ====================================================
   Cell        Count  Use
   ==========  =====  ====================================================
   SDFHx1      2      a register added or split off
   INVx2       2      inversion, the select of the multiplexer
   BUFx4       1      a repeater or a delay
   NAND2x1     1      two-input logic
   NOR2x1      1      two-input logic
   AOI22x1     1      and-or logic, a gated select
   OAI22x1     1      or-and logic
   XOR2x1      1      a compare or a parity bit
   AO22x1      1      a 2:1 multiplexer with one inverter, since the kit
                      has no multiplexer cell
   ==========  =====  ====================================================

A group thus holds 11 spare cells and 11 ties in three rows and 3.02 um of width. The
count is set near 1% of the level's cells, and the groups are spread so that every
point of the tile's core and of the top's strip, band and column lies within 17 um
of a group's centre along each axis. The channels between the tiles are the
exception, up to 54 um from a group, and a fix there takes a spare from the strip
or the band. In
the tile, two columns of four groups divide the core into cells of 14.5 x 23.5 um. At
the top, one group stands in the feeder strip and one in the merge band at the
channel east of each tile, 33.3 um apart, where no tile pin stands, and the east column holds a grid of three by four at a
pitch of 28.6 x 28.9 um. Each group is placed at the free sites nearest its
centre, clear of taps and macros, and locked there before global placement. The
spare flip-flops lengthen the tile's three chains by 16 flip-flops in all and the
top's seven core_clk chains by 56, far below 1,500 a chain. Unlike most
flip-flops, which sit behind clock gates, the spares are clocked on every cycle.
With their share of the tree they raised the tile's power on the sign-off workload
from 1.094 mW (run P13b) to 1.167 mW (run P14s), mostly in the clock.

.. table:: Spare cells per level

   ========  ======  ======  ==========  ===================  =====================
   Level     Groups  Spares  Flip-flops  Level's cells, P13b  Farthest point, x, y
   ========  ======  ======  ==========  ===================  =====================
   tks_tile  8       88      16          9,365 (0.94%)        7.2 um, 11.7 um
   tks_top   28      308     56          36,365 (0.85%)       16.6 um, 14.4 um
   ========  ======  ======  ==========  ===================  =====================

6. Power
========

The tile's grid has rails on M1 and M2 and straps on M5 and M6, with its supply pins
on M6. The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% in the tile and 2.0% in the top. The top's analysis loads each
tile copy with the power of the tile's own routed netlist under the sustained
workload, at the tile's M6 pins, and each SRAM with its Liberty power plus the 2 mW
that the limits add to it.

6.1 Current by region
---------------------

The power map of run P8 (sustained workload, TT) sets the grid. Four fifths of the
current is drawn in the east column, most of it by the six SRAMs.

.. table:: Power by region of the top (run P8, 64.6 mW in all)

   ====================  ========  ============  ===============
   Region                Power     Area          Density
   ====================  ========  ============  ===============
   SRAMs (six)           48.3 mW   1,234 um2     39 W/mm2
   East column logic     3.0 mW    8,554 um2     0.35 W/mm2
   Tiles (eight)         8.9 mW    23,851 um2    0.37 W/mm2
   Feeder strip          3.2 mW    2,004 um2     1.6 W/mm2
   Merge band            1.3 mW    3,220 um2     0.40 W/mm2
   ====================  ========  ============  ===============

Each SRAM takes 8.05 mW (6.05 mW from its Liberty view at the workload's activity
and 2 mW from the limits), 11.5 mA at 0.7 V. The level-4 macro is 6.08 by 16.8 um,
so its current enters through eleven M4 bars of each rail in 102 um2.

6.2 Grid of the top
-------------------

.. table:: Supply straps of the top

   =====  ======  ========  ========  ==========================================
   Layer  Width   Spacing   Pitch     Purpose
   =====  ======  ========  ========  ==========================================
   M1/M2  0.018   rails     0.54      cell rails
   M5     0.12    0.072     5.4       core; 1.08 over each SRAM
   M6     0.288   0.096     2.7       core, carries the SRAMs' current laterally
   M7     0.544   0.544     5.4       meets the tiles' M6 pins and the M6 straps
   M8     2.0     1.6       10.8      west to east
   M9     2.0     1.6       19.28     north to south, the block's supply pins
   =====  ======  ========  ========  ==========================================

The M9 pitch is chosen so that a VSS and VDD pair stands over each SRAM column:
the columns' centres are 77.1 um apart, four pitches of 19.28 um, and the first pair
lies 16.48 um east of the core's west edge. Each bump row serves one rail, with a
16 um bump on every strap of that rail, and the rows alternate between the rails
every 19.6 um, so that each strap is fed every 39.2 um along its length. The
integration notes give the bump positions, which the same file sets as the grid.

The grid was judged on the routed database of run P8, its own grid replaced and its
power held, with the tiles at their Liberty power only (55.7 mW). The drop sat in the
lateral path from M7 through M6 into each SRAM's M5 straps, not in M9.

.. table:: Grid trials at the P8 netlist, worst static drop

   =====================================================  ========  ========
   Grid                                                   VDD       VSS
   =====================================================  ========  ========
   P8: M9 pitch 43.2 um, none over the east 38 um         7.99%     8.77%
   M9 pitch 21.6 um over the whole width, M8 10.8 um      3.99%     4.12%
   M9 over both SRAM columns, SRAM M5 at 1.08 um          3.94%     3.80%
   M7 at 5.4 um, M8 and M9 2.0 um wide                    2.00%     2.51%
   M6 at 2.7 um (the grid above)                          1.34%     1.72%
   =====================================================  ========  ========

7. Test
=======

Scan is mux-D with SDFHx1 flip-flops, which give only QN. The stitch places an
inverter at the end of every chain with an odd number of flip-flops, so every chain
passes its data through unchanged. Every
flip-flop is on a chain, with at most 1,500 flip-flops a chain and chains per clock
domain: three in the tile, and as many as the top's own flip-flops need. Scan flops
are inserted by the project's own script after the floorplan and stitched in
placement order after global placement. Clock gates are ICGx1 cells behind a
wrapper, with their test enable on ``scan_en``.

8. Vt mix
=========

Synthesis maps to LVT and RVT, and SLVT is kept for the repair of the one-cycle
loops. After timing closes, a scripted step moves cells with slack to RVT until SLVT
is at most 35% and RVT at least 30% of the cells at each level, with setup and hold
still met at both corners.

9. Sizes and budgets
====================

9.1 Planned size
----------------

The first full-size synthesis set the planned sizes. No depth of the sorted-block
buffer brings the tile near the first estimate of 22,000 cells, so BLOCK_DEPTH is 6,
the nearest, and the planned sizes are corrected as below. Nothing was added or
removed to meet an estimate.

.. table:: Planned size per level

   ========  =====================  =====================  ======================
   Level     First estimate         Synthesis              Flip-flops
   ========  =====================  =====================  ======================
   tks_tile  22,000 cells           8,870 cells            2,674
   tks_top   18,000 cells of its    31,172 cells of its    8,709 (8,573 core_clk,
             own                    own                    136 cfg_clk)
   ========  =====================  =====================  ======================

The heap accounts for about 18,000 of the top's cells, mostly the keys of levels 0
to 3 and the flags of all nodes, and the seven merge nodes for about 9,000.

9.2 Outline
-----------

The outline is fixed at RTL freeze (section 10). It was sized from each level's
netlist after scan replacement, as follows, and both levels' settings now give it as
fixed. The tile's netlist with the merge tree's credit per query fills 59.9% of the
tile's core (sized afresh it would grow to 31.536 x 97.740 um).

The tile's core holds its cell area (1,350.5 um2), the growth from scan flops
(195.0 um2) and its 868 taps at 58% utilization, with a height of 3.25 times its
width, so that its span along the south edge is close to that of its bank's 152
pins. The core is 28.944 x 93.690 um, and a margin of 1.08 um on each side gives a
tile of 31.104 x 95.850 um (2,981.3 um2).

The top's core holds its own cells (4,891.2 um2), their scan growth (661.7 um2) and
3,638 taps at 38% of the area that the macros leave free, plus the macros
themselves (eight tiles and six SRAMs, 25,084.8 um2). That is 39,840 um2, and at a
core of 1:3 it is 351.000 x 115.560 um, rounded up to whole sites and rows. With
margins of 1.08 um the die is fixed at 3:1 from its height. The top's floorplan
settings give this outline as it stands, and the floorplan checks that its core is
whole sites and rows and that the netlist fills no more of the free core than the
utilization limit of 70% (36.9% in run P11e). Sized afresh from the netlist, as the
floorplan did up to run P10, the die grew to 354.024 x 117.990 um once the results
register had its own enable (section 10).

.. table:: Die outline at RTL freeze

   ===============  ==============  ==============  ==============
   Level            Width           Height          Area
   ===============  ==============  ==============  ==============
   tks_tile         31.104 um       95.850 um       2,981.3 um2
   tks_top (die)    353.160 um      117.720 um      41,574.0 um2
   ===============  ==============  ==============  ==============

Within that height, the tile row takes 95.85 um, the feeder strip at the south
edge 7.56 um and the merge band at the north 12.15 um, inside margins of 1.08 um.
Across the width, the eight tiles stand at a pitch of 33.264 um (channels of
2.16 um) from 1.296 um, and the east column, 84.672 um wide to the core's edge
(floorplan report of run P11e), holds the heap, the SRAMs and the control. The utilization of 38% is low because the channels, the macro halos and
the rows cut beside the tiles take about a third of the free area, and the east
column, which holds most of the top's own cells and its one-cycle loops, filled to
about 90% at 45%.

9.3 Tile port budgets
---------------------

The feeder registers sit under the tile's south edge and the merge-node buffers over
its north edge, within 15 um. An input therefore arrives 120 ps after the clock (60 ps
clock-to-output and 60 ps of wire and buffer), and an output must arrive 150 ps
before it (60 ps of wire and buffer, a 50 ps input mux and 40 ps of setup). Scan
ports have half a period.

Every pin also keeps 5 ps of hold of its own. Its inputs may change 5 ps before the
mean clock arrival of the tile's registers, and its outputs hold until 5 ps after
it. The top reads the tile through its timing view and repairs hold to that view
with a 2 ps margin. The view and flat timing are required to agree within 5 ps at
the tile's pins (section 9.4), so a hold repaired to the view keeps its sign in flat
timing only with that much more at the pin, and the tile gives it.

9.4 Tile timing views
---------------------

The top is timed with Liberty views of the routed tile, and a die times the block
through a Liberty view of the top written in the same way. Each view holds one
corner and is written in a session of its own. OpenSTA's ``write_timing_model``
gives the pins, their capacitances and the clock tree arcs. Every check and
clock-to-output arc is then written again as a table from the level's own timing,
because the model leaves out the SDC's derates (in run P8 its setup value at tile
4's ``in_valid`` was 447.1 ps against 489.9 ps with the derates) and gives single
values where the parent presents a range of slews.

The setup and hold arcs of each input are tables over the transition at the clock
pin and the transition at the data pin. An entry is computed from an input that
changes at its clock pin's edge, with the SDC's 5% derates and no uncertainty. Setup
is the period less the worst setup slack at the pin, and hold is the worst hold slack
negated. Paths between the two clocks of the top are cut, and each clock's inputs
are set in a pass of their own, so that ``scan_en`` carries an arc of each clock. At
a clock transition of 40 ps and a data transition of 20 ps the tables give the
single values of the former views to within 0.1 ps at all 168 input pins of the tile.

The clock-to-output arcs are tables over the clock pin's transition and the output
load, computed with all derates at 1.0, so that the parent's own derates give its
early and late arcs. The early analysis also takes the smaller of each cell pin's
capacitances, and with derates at 1.0 it still reads the tile's clock-to-output
17 ps shorter than the late one at SS (run P13b). Each output therefore has a late
arc and an early arc, and the parent's late analysis takes the larger and its early
analysis the smaller. OpenSTA keeps only the first of two arcs between the same pins,
so the early arc carries a condition on the clock pin, which is never constant.

The table axes are listed below.

.. table:: Axes of the view tables

   ======================  ======================================  ===============
   Axis                    Points                                  max_transition
   ======================  ======================================  ===============
   Data pin transition     5, 10, 20, 40, 80, 160, 240, 320 ps     320 ps
   Clock pin transition    5, 10, 20, 40, 80, 160 ps               160 ps
   Output load             1.44 to 92.16 fF, doubling              none
   ======================  ======================================  ===============

The ranges come from what the parent can present. In the routed top of run P13b the
tile's data pins see a median transition of 45 ps at SS (22 ps at FF), and 54 pins
see more than 160 ps. The slowest are the broadcast ``qclear`` and ``qrun`` nets, up
to 436 ps at SS. The kit's cell tables and its limit on every net end at 320 ps, so
the data axis ends there, and each data pin of the view carries a max_transition of
320 ps, which the parent's repair and slew check then hold it to. Release 1.0
leaves 35 tile pins above that limit at SS (integration notes, section 8). The
tile's clock pins see 17.1 to 17.8 ps at SS (10.0 to 10.5 ps at FF), and the top's
own core_clk pin 75 ps at SS from the budgets' BUFx4_ASAP7_75t_R. The
clock axis ends at 160 ps, with room above both, and the clock pin carries that
limit. Between points OpenSTA interpolates linearly. At tile 4's ``in_valid``, driven
at 33 ps with its clock pin at 19 ps, the SS table gives 482.6 ps, the tile's own
timing at these slews, where the former single value was 472.0 ps.

The views are checked against the netlists at SS and FF in both modes by
``make view-agreement`` (tile pins in the top, through the views and flat) and
``make top-agreement`` (top ports under a wrapper, through the top's view and from
its netlist with the tiles flat, each with the budgets' driver, a BUFx2 and a
BUFx12f). At every pin within 100 ps of zero slack the two must agree within 5 ps in
setup and in hold. The views are written with ``scan_en`` free, so they also time
the scan paths that a mode turns off. These pins are counted and left out of the
comparison.

On the databases of run P13b the tile's views agree with flat timing within 3.2 ps
at every such pin, as the table below gives. The former single values differed by
up to 44.1 ps in setup at tile 6's ``out_ready`` and 23.4 ps in hold at the tile
outputs at SS (run P13a).

.. table:: Tile views against flat timing (databases of run P13b)

   ========  =======  ===============  ===================  ====================
   Mode      Corner   Checks compared  Largest difference   Differences > 5 ps
   ========  =======  ===============  ===================  ====================
   func      SS       390              -3.1 ps (hold)       0
   func      FF       1,623            -3.2 ps (hold)       0
   shift     SS       19               -1.5 ps (hold)       0
   shift     FF       51               -1.0 ps (hold)       0
   ========  =======  ===============  ===================  ====================

In shift mode 384 tile pin checks (the scan ports) are timed through the views
only.

The clock pins of the top's view need one step more. The view gives each port the
total capacitance of its net (18.5 fF at ``core_clk``, of which 16.9 fF is wire), and
the parent drives that capacitance as one lump. The tables are computed from an ideal
ramp at the port, which reaches the port net's loads through the wire's Elmore
delay, so the wire is counted twice. Flat timing instead drives the RC tree of the
net from the cell. At SS with a BUFx2_ASAP7_75t_R at ``core_clk``, the first register
of bank 0 sees its clock at 488.2 ps through the view (64.3 ps from the driver on the
lumped load, 423.9 ps from the table's ramp at 136 ps) and at 481.6 ps flat (79.3 ps
at the port). With a BUFx12f_ASAP7_75t_R the view is 5.0 ps late in the same way.
The error depends little on the driver's strength, because it comes from the wire and
not from the transition, and the hold misses of the former view (up to 9.6 ps, view
lower at the inputs and higher at the outputs) came from it.

The top's views are therefore written for the budgets' driver, BUFx4_ASAP7_75t_R, at
each clock port. The writer times the outputs of the port net's loads once through
this driver and the net's RC tree and once as the parent does, with the driver's
delay on the lumped load followed by the table's ramp at the transition that it
gives. Every arc of that clock is then moved earlier by the difference, as the table
below gives. The tile's views are written without this step.

.. table:: Clock arcs of the top's view moved for the budgets' driver (run P13b)

   ===========  ==========  ==========
   Corner       core_clk    cfg_clk
   ===========  ==========  ==========
   SS           7.45 ps     0.09 ps
   FF           5.56 ps     0.05 ps
   TT           6.83 ps     0.07 ps
   ===========  ==========  ==========

With the arcs moved, the top's view agrees with its netlist within 4.1 ps at every
port check within 100 ps of zero slack, under all three drivers, as the table below
gives (``make top-agreement`` on the databases of run P13b, build/agreement/top).
Each entry gives the largest difference and the number of checks compared, and no
check differs by more than 5 ps. The residue is smallest under the BUFx4, for which
the arcs were moved, and grows under the BUFx2 (136 ps at the clock pin at SS) and
the BUFx12f (30 ps, against 75 ps from the BUFx4).

.. table:: Top view against its netlist (databases of run P13b)

   ===========  ==============  ==================  ==================  ==================
   Mode         Corner          BUFx2 driver        BUFx4 driver        BUFx12f driver
   ===========  ==============  ==================  ==================  ==================
   func         SS              2.2 ps, 1,201       1.4 ps, 1,214       2.6 ps, 683
   func         FF              4.1 ps, 1,419       1.4 ps, 1,426       3.3 ps, 1,427
   shift        SS              2.1 ps, 18          0.9 ps, 21          2.5 ps, 18
   shift        FF              4.0 ps, 75          1.3 ps, 81          3.3 ps, 82
   ===========  ==============  ==================  ==================  ==================

Before the arcs were moved the same check found up to 9.2 ps (func SS), 9.6 ps
(func FF), 8.6 ps (shift SS) and 9.6 ps (shift FF), with up to 1,311 checks over
5 ps (func FF, BUFx2). A parent that drives a clock port much more weakly or
strongly than the BUFx4, or through a long wire of its own, leaves a residue of its
own, which this check does not cover.

10. RTL freeze
==============

The RTL of both levels is frozen at the state in which both levels were first
routed and signed off in full (run P8), together with the outline of section 9.2.
A later change to the RTL needs a reason from a report, a review or a failing
test, and is named with that reason in the run that follows it.

The changes made after the freeze, each with its reason:

.. table:: RTL changes after the freeze

   ==============================  ========================================================  ==================
   Change                          Reason                                                    Source
   ==============================  ========================================================  ==================
   Tile assertions wait for a      they fire from a random start before the                  top gate-level
   first reset                     first reset reaches the tile                              simulation, P8
   The results' output register    ``res_ready`` reached the enable of its                   top setup at SS,
   loads through its own enable    clock gate, whose clock ran 170 ps ahead of               -38.0 ps, P8
   instead of a clock gate         the port registers' clock
   Query control acts on a         a START or ABORT answered OKAY at that edge never acted   bench run
   command toggled at the cfg                                                                ``cfg_reset``
   edge where the cfg reset
   takes effect (interface
   document, section 5.3)
   Merge nodes pass entries by     a full queue's candidate stopped every other query, and   bench run
   a credit per query, the root    with the queues' holds on two-entry buffers two heaps      ``single``, its
   alternates queries under the    filled at 0.82 to 0.92 insertions per cycle under         random fills
   heap queues' holds, the queues  random traffic, since each tile's blocks and the
   hold four entries, and each     buffers filled with one query
   tile sends its blocks by turns
   between queries (sections 2.2
   to 2.4)
   The AXI4-Lite ready outputs     a ready that rose at the edge where the register file     bench run
   are low while the register      enters reset took a write or read in that cycle, which    ``cfg_reset``
   file is in reset (interface     was lost
   document, section 6)
   Merge nodes compare every       the path from the credit ahead through the front          top setup at the
   pair of candidates from the     multiplexer, the compare and the pick into the nodes'     clock tree stage,
   registers, the head loads       clock gate enables, about 20 cells, ended the clock       -123.3 ps, P18c,
   through an enable, and a        tree stage's repair at -123.3 ps, and at -96.3 ps on      and -96.3 ps,
   slot's clock gate opens on      the heads' gates once the compares came first             P19b
   every offer (section 2.3)
   ==============================  ========================================================  ==================

The first two and the last leave the function unchanged (the last gives the same
output as before in every bench run). The tile's netlist changed with the
first, although the guarded code is left out of synthesis: any edit to the RTL, even
a register that drives nothing, renumbers the cells that synthesis creates and
changes the order in which ABC maps them, so the mapped netlist differs (8,776 and
8,789 cells for the same function). The third to fifth change the function, and the
merge tree's credit also changes the tile. The bench, its coverage and its mutants
were run on the RTL with all six changes.
