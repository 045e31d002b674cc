# Epernay-TKS

Epernay-TKS is the top-k selection block of a near-memory vector-search die. It takes
eight 16-bit scores per cycle from each of eight DRAM banks, keeps the k best
candidates (k up to 127) of each of four queries in flight, returns the k-th best to
the banks as a threshold, and streams the results out. It is built in ASAP7 at
1.1 GHz as eight copies of a hardened sorter tile (`tks_tile`) under a top level
(`tks_top`) that holds the feeders, the merge tree, a seven-level heap with six
SRAMs, the results stream and an AXI4-Lite register file.

![Routed top level: eight tiles, feeder strip at the south, merge band at the north and the heap's column with its six SRAMs at the east](runs/tks_top_final.png)

## Status

Release 1.0 is the released design. It is built from commit `e55dd99`, where
`make signoff` ran once as one command from a clean checkout with an empty build
folder (run P13b): `SIGNOFF PASS tks_tile`, `SIGNOFF PASS tks_top`, every own check
passing, flat timing at SS and FF in both modes among them, and both levels pass
with `--release` too. `make handoff` built and read back every hand-off view in the
same checkout (run P13d). Its figures are given in the first table below and its
records in `runs/p13_closure.rst`. The RTL is frozen (specification, section 10).
Figures come from the runs named in `runs/runs.rst`. Figures of the top rest on the
SRAMs' typical-only Liberty and are estimates.

The checkout holds release 1.1, which has not signed off yet (second table, records
`runs/p14_closure.rst` to `runs/p21_closure.rst`). It mends three defects of the
RTL (specification, section 10), which change the function:

- A START or ABORT that the register file accepts at the cfg edge where the cfg
  reset takes effect, and answers OKAY, acts (interface, section 5.3). Release 1.0
  lost it.
- The AXI4-Lite ready outputs are low while the register file is in reset
  (interface, section 6). Release 1.0 raised them at the edge where the cfg reset
  takes effect and lost the write or read that they took.
- Each merge node input holds three entries and passes them by a credit per query,
  the root alternates queries under the heap queues' holds, and each tile sends its
  blocks by turns between queries (specification, sections 2.2 and 2.3). Release
  1.0 took the merged stream with one ready for all four heap queues, so a full
  queue stopped every query. Two and four heaps now fill at 0.958 and 1.000 insertions per cycle
  (release 1.0: 0.711 and 0.755), and at 0.969 to 1.000 under random traffic on six
  seeds (specification, section 3.2). The tile's RTL changes with it. Traffic in
  which each bank chooses its tags by a pointer still fills two heaps at only 0.749
  to 0.969 insertions per cycle (bench run `tag_pointer`), which misses the bound.

The bench's `workload` run sends the sustained workload as the requirement states
it (1,000 beats of each of four queries on every bank), on which the block misses
the goal of 56 scores per cycle (specification, section 3.1). Release 1.1 also
changes both levels from synthesis or the power grid on:

- Timing views of both levels give each check as a table over the clock-pin and
  data-pin transitions, with the SDC's derates, and each clock-to-output as
  derate-free tables over the clock-pin transition and the load, with a late and an
  early arc. Each input carries a max_transition at the top of its table (320 ps,
  160 ps at the clocks), which the parent's repair and slew check keep to. The top's
  own view moves its clock arcs by the budgets' driver on the port net's wire.
  `make view-agreement` and `make top-agreement`, both in `make signoff`, compare
  the views with flat timing and fail on a difference over 5 ps within 100 ps of
  zero slack. On release 1.0's databases the tile's views agree within 3.2 ps and the
  top's within 4.1 ps (run P14m). The last ECO's 13 ps margin at the tile clock pins
  and the 0.91 early derate on the tiles are gone.
- Spare cells: eleven RVT spares with their own ties a group, two of them scan
  flip-flops on the chains, 8 groups in the tile and 28 at the top (feeder strip and
  merge band at the channels beside each tile, and the east column).
- Synthesis keeps the feeders' and merge nodes' registers one a bank or node, each
  bank's register set is held in its tile's span, `make top-check-banks` fails on
  one outside, and the threshold relay is a group of its own by the heap root, on the
  register tree.
- The top is placed routability-driven, and its clock tree stage splits any branch
  net of the tree builder whose loads spread over more than 100 um, giving the far
  half a copy of the driver at its centroid.
- The bank sets take the buffers and inverters between the feeder registers and
  the tile pins too, and the timing ECO gives new guides only to the nets that it
  changes, in an incremental global route, and keeps the guides of every other net.
- The top's clock tree stage moves groups of registers (the flops behind one clock
  gate, or on one ungated leaf) along the tree by their setup slack over paths
  between groups, within a bound on the hold slack that a move may leave, before
  its repairs (`flow/clock_skew.tcl`); the feeder strip's branch takes only the
  leaves that stand in the strip.
- Each hold repair of the top keeps off the nets whose driver has less functional
  setup slack at SS than the repair's cell adds there, and first gives the scan
  inputs on those nets that need hold a buffer of their own, since the resizer
  weighs the best setup slack among a net's loads (`flow/hold_repair.tcl`).
- The timing ECO takes surplus hold buffers out through the database, keeps the
  register tree's delay buffers, and leaves the new guides' repair to the last ECO.
- The last ECO routes every signal net again along the guides, in place of the
  changed nets alone, gives each load of a kept net that needs hold and has setup
  slack of its own a buffer, which the hold repair may pad, and leaves rebuffering
  out of its setup repair.

What release 1.1 has reached. Both levels were built from an empty build folder
with the flow of commit `87561c2` (run P21a, record `runs/p21_closure.rst`). The
tile signs off with `SIGNOFF PASS tks_tile: 27 passed`, with the same figures as
run P18t. The top does not sign off: it routes with no violation at every stage,
meets hold and every slew and capacitance limit, and misses setup at SS by 20.9 ps
after its second last ECO round (TNS -241.6 ps), in merge leaf 0's loop from its
output register to its candidate registers and in middle node 0's `out_valid` into
its output register. Its sign-off, run as `make signoff` runs it on that database,
ends `SIGNOFF FAIL tks_top (not signed off): 23 passed; failed: slack`, with the
bench, gate simulation, coverage, mutants and goals open on the `tag_pointer` run
and the sustained acceptance (below); every other check passes, hold in both modes
at every corner among them. The runs of release 1.1 are recorded in
`runs/p14_closure.rst` to `runs/p21_closure.rst` and listed in `runs/runs.rst`;
the SRAM clock plan is not built (below).

The figures of release 1.0 are listed below. Its bench figures come from release
1.0's own bench, except the sustained acceptance, which is measured on release
1.0's RTL with the bench that sends the workload as the requirement states it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle on the sustained workload (k of 100, four queries of 8,000 beats, 1,000 on every bank, 256,000 scores) | missed: 43.57, since one insertion per cycle limits it to about 45 (specification, section 3.1); 60.58 on eight times that workload (8,000 beats of each query on every bank) | bench run `workload` at commit `45c3e61` on release 1.0's RTL; the eight-fold workload in P13b |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single`, P13b |
| Heap fills, two and four queries | 0.95 insertions per cycle | missed: 0.711 and 0.755; a follower behind a leader waited 4,816 cycles | bench run `single` at commit `1d33475` on release 1.0's RTL |
| Command at the cfg reset's edge | a write answered OKAY acts | missed: a START or ABORT accepted at the edge where the cfg reset takes effect is answered OKAY and lost | bench run `cfg_reset` at commit `f62710a` on release 1.0's RTL |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, both levels, P13b |
| Mutants caught | 85% and 70% | 96.7% and 100% (top), 100% and 100% (tile) | sign-off `mutants`, P13b |
| Tile sign-off | SIGNOFF PASS | PASS, 25 passed | run P13b (`make signoff` from a clean checkout; the tile is byte for byte that of P10c and P11e) |
| Tile setup, routed | met at SS | +30.3 ps (SS), +248.4 ps (TT), +327.1 ps (FF) | run P13b |
| Tile hold, routed | met | +7.8 ps (FF), +16.2 ps (TT), +29.9 ps (SS) | run P13b |
| Tile static IR drop | 1.0% | 0.24% (VDD), 0.23% (VSS) | run P13b |
| Tile DRC and router markers | none | pass, 0 | run P13b |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.0% SLVT, 32.0% RVT | `make vt-mix`, run P13b |
| Top sign-off | SIGNOFF PASS | PASS, 28 passed | run P13b (`make signoff` from a clean checkout) |
| Release bars (`--release`) | SIGNOFF PASS | tile PASS, 26 passed; top PASS, 29 passed | run P13b's databases, `--out` of their own |
| Top setup, routed, func | met | +0.9 ps (SS), +157.1 ps (TT), +224.7 ps (FF); the SRAM paths' setup at SS rests on a 10% derate of their typical-only view and is unverified (integration notes, section 6) | run P13b (P11g: -237.7 ps) |
| Top setup, shift | met | +4,482.7 ps (SS), +4,633.2 ps (TT), +4,718.7 ps (FF) | run P13b |
| Top hold, routed, both modes | met | +5.0 ps (FF), +14.1 ps (TT), +16.4 ps (SS) | run P13b (P11g: -2.1 ps) |
| Top slew and capacitance | Liberty's limits | met at the pins of the top's cells and SRAMs (worst slew 0.3195 ns against 0.32 ns); 35 tile input pins above 320 ps at SS (up to 436 ps), which no check saw, since the tile views carried no limit (integration notes, section 8) | run P13b |
| Top static IR drop | 2.0% | 1.34% (VDD), 1.72% (VSS) | run P13b |
| Flat timing | met at SS and FF | func: setup +0.9 ps (SS), +222.8 ps (FF), hold +16.4 ps (SS), +5.0 ps (FF); shift: setup +4,487.9 ps (SS), +4,720.6 ps (FF), hold +29.7 ps (SS), +5.9 ps (FF); SRAM paths at SS unverified, as above | `make flat-timing` in run P13b (P12h: -2.6 ps func SS) |
| Port register skew | 45.5 ps | 41.3 ps (SS), 37.5 ps (TT), 34.2 ps (FF) | run P13b |
| core_clk to cfg_clk skew at the crossing registers | stated | 14.1 ps (SS), 18.3 ps (FF), after the tree | run P11g (P13b's clock tree report is the same, line for line) |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P13b |
| Gate-level simulation | both levels | pass | run P13b |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | run P13b's own checks |
| Die outline | at most 41,574 um2 | 353.160 x 117.720 um (41,574 um2) | run P13b, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.7% SLVT, 35.9% RVT (block 1.2%, 33.4%) | `make vt-mix`, run P13b |
| Named paths after Vt recovery | met | heap level 2 +18.8 ps, merge compare-and-pop +30.5 ps, heap root compare +59.1 ps, threshold relay +18.8 ps setup at SS; hold met at SS and FF | `make vt-mix`, run P13b |
| Top power, sustained workload | | 64.9 mW | run P13b |

The figures that release 1.1 has reached are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 passed, on the tile of the merge tree's credit per query | run P21a, built from an empty build folder with the same figures as P18t (P18t: PASS, 26 passed; P16t, P14a: PASS on the tile before it) |
| Tile setup, routed | met at SS | +4.9 ps (SS), +248.2 ps (TT), +330.3 ps (FF) | run P18t (P14a: +19.2 ps at SS) |
| Tile hold, routed | met | +7.8 ps (FF), +16.4 ps (TT), +28.2 ps (SS) | run P18t (P14a: +5.4 ps at FF) |
| Tile static IR drop | 1.0% | 0.19% | run P18t (P14a: 0.22% VDD, 0.20% VSS) |
| Tile port register skew | stated | 18.3 ps | run P18t (P14a: 16.7 ps) |
| Tile power, sustained workload | | 1.710 mW on the workload as written (P16t: 1.683 mW; release 1.0: 1.094 mW on the eight-fold one) | run P18t |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.1% SLVT, 32.0% RVT | the Vt recovery stage of run P18t |
| Tile scan chains | 1,500 flip-flops or fewer | 904, 904, 903 | run P18t |
| Spare cells | stated | tile 88 in 8 groups, top 308 in 28 | runs P14a, P14b |
| Tile views against flat timing | within 5 ps | missed on run P21a's databases: 24 of 312 pin checks near zero slack at SS and 48 of 1,672 at FF (func) differ by more than 5 ps, up to 41.4 ps (setup at `out_ready`, where the view is pessimistic) and 9.1 ps at FF (hold at the scan inputs, where it is optimistic); shift within 2.2 ps; release 1.0's databases agreed within 3.2 ps (P14m) | `make view-agreement`, run P21a |
| Top view against its netlist | within 5 ps | within 3.4 ps (three drivers, SS and FF, func and shift; release 1.0's databases: 4.1 ps, P14m) | `make top-agreement`, run P21a |
| Bank registers outside their spans | none | missed: 53 cells of the bank sets outside their spans in the final database, 32 of them after placement (up to 0.70 um there), and repeaters that the repairs put on the sets' nets up to 98.3 um outside; P14b had 0 of 1,288 (release 1.0: 99) | `make top-check-banks` on run P21a's databases |
| Top, global route | no overflow | none; 437,114 um of wire after its repair rounds, -21.7 ps setup (SS), -18.8 ps hold (FF) (release 1.0: 424,236 um) | run P15c (P14b: -260.2 ps, -110.8 ps) |
| Top, routed and extracted, func | met | -64.0 ps setup (SS), -11.7 ps hold (FF), no DRC | runs P15c and P15r (P14b: -290.9 ps, -120.3 ps at SS) |
| Top, after the timing ECO | met | -177.3 ps setup (SS), -10.0 ps hold (SS) | run P15c |
| Top sign-off | SIGNOFF PASS | not reached: `SIGNOFF FAIL tks_top (not signed off): 23 passed; failed: slack` (setup at SS in func, -20.9 ps at middle node 0's output register, 28 endpoints, -241.6 ps in all); open: bench, gatesim, coverage and mutants (the `tag_pointer` run), goals (sustained acceptance, pointer fill); DRC, LVS, routing, drop (1.35% VDD, 1.74% VSS), hold and the rest pass. Earlier builds of release 1.1 stopped before sign-off (P16a to P20d, records of P16 to P20) | run P21a, `signoff run signoff/tks_top.toml -j 8 --record` on its second last ECO round |
| Top flat timing, both netlists | met at SS and FF | missed: func SS setup -20.9 ps (TNS -241.7 ps), hold +14.2 ps; func FF setup +226.2 ps, hold +0.2 ps; shift SS hold +27.2 ps, shift FF hold +7.7 ps | `make flat-timing`, run P21a |
| Top static IR drop, power, Vt mix | 2.0%; stated; SLVT at most 35%, RVT at least 30% | 1.35% (VDD), 1.74% (VSS); 79.2 mW on the sustained workload with each tile at 1.71 mW; top 2.9% SLVT and 35.7% RVT, block 1.7% and 33.3% | sign-off and `make vt-mix`, run P21a |
| Top scan flush and reset X check, final netlists | every chain; no X after reset | pass | run P21a's own checks |
| Top of the mended RTL, global route | no overflow | none in the first route (P18c: 155); after the repair rounds -146.6 ps setup (SS) and -69.8 ps hold (FF) on 506,668 um in P19b, -61.7 ps and -54.1 ps on 445,533 um in P19c, -73.2 ps and -39.0 ps on 452,325 um in P20c, -22.0 ps and -33.0 ps on 452,587 um in P20d, -49.4 ps and -22.0 ps in P21a (from the same clock tree as P20d) | runs P19b, P19c, P20c, P20d, P21a |
| Top of the mended RTL, routed and extracted, func | met | missed: P21a -27.8 ps setup (SS, TNS -897 ps), -31.3 ps hold (SS), -51.7 ps (FF), three slew misses (to 366 ps); P20d -42.6 ps setup (SS, TNS -853 ps, all but five endpoints in the merge nodes), -32.0 ps hold (SS), -49.8 ps (FF), five slew misses (to 350 ps); P20c -75.6 ps setup (SS, TNS -5,952 ps, all in the merge nodes), -36.8 ps hold (SS), -56.3 ps (FF), seven slew misses (to 384 ps); P19c -60.3 ps (TNS -6,892 ps), -37.9 ps, -38.6 ps, three slew misses (to 355 ps); P19b -114.1 ps, -64.4 ps, -56.7 ps; 0 violations after detailed routing in all four | runs P19b, P19c, P20c, P20d |
| Top of the mended RTL, after the timing ECO, routed and extracted, func | met | missed: P21a (after its Vt recovery) -33.6 ps setup (SS, TNS -981 ps), -10.3 ps hold (FF, one SRAM read address pin), no slew miss; P19f (on P19c's database, hold repair off setup-critical nets) -31.8 ps setup (SS, TNS -1,405 ps), +14.1 ps hold (SS), -23.4 ps (FF, two SRAM read address pins), two slew misses (321 ps); P20c -98.7 ps setup (SS), -24.5 ps hold (FF); P19e (hold repair before that change) -211.4 ps setup | runs P21a, P19e, P19f, P20c |
| Top of the mended RTL, after the last ECO, routed and extracted, func | met | missed: -20.9 ps setup (SS, TNS -241.6 ps, 66 endpoints under 10 ps), hold met (+14.2 ps SS, +5.6 ps FF), no slew or capacitance miss, after two rounds (first round: -26.7 ps, TNS -415 ps) | run P21a |
| Top hold cells, clock tree stage | fit the strip | 2,781 HB4xp67_R and 44 BUFx2 in P20c, 3,460 (all HB4xp67_R) in P19c, 3,620 in P18c; 1,320 of P18a's 4,380 and 1,412 of P17a's 4,523 in the strip (P16b: 10,743 buffers, 4,255 in the strip) | runs P20c, P19c, P18c, P18a, P17a |
| Sustained acceptance | at least 56 scores per cycle on the sustained workload | missed: 46.49 (46.36 before the merge tree's credit per query) | bench run `workload`, quick Verilator build of the RTL of commit `c2b8641` |
| Heap fills, two and four queries | 0.95 insertions per cycle | 0.958 and 1.000 (0.914 and 0.926 before the merge tree's credit per query) | bench run `single`, quick Verilator build of the RTL of commit `c2b8641` |
| Heap fills, random traffic, six seeds | 0.95 insertions per cycle | two queries 0.969 to 1.000 in the first fill of each draw and 0.984 to 1.000 in the last, four queries 0.998 to 1.000 (before: 0.82 to 0.92 and 0.94 to 0.99) | the random fills of bench run `single` (six seeded draws), on the RTL of commit `c2b8641` |
| Heap fills, tag pointer traffic, six draws | 0.95 insertions per cycle | missed: lowest 0.749; two queries 0.749 to 0.969 in the first fill of each draw (tags 1 and 2) and 0.778 to 0.934 in the later one (tags 3 and 0), where each bank takes the tag of each beat from a pointer that moves to a random tag or to the next one with equal chance (specification, section 3.2) | bench run `tag_pointer` (six draws of seed 1) on the RTL of commit `08c6c42` |
| Block turns in every tile | a tile sends blocks of several queries by turns | 8 insertions of a filling query ahead of another query's beat on every bank (bound 11; a tile one block late gives 16) | bench run `single` at commit `4f0922b` |
| Follower behind a leader | its first insertion unhindered | 23 cycles after its first beat (bound 32; release 1.0: 4,816) | bench run `single` on the RTL of commit `c2b8641` |
| Command at the cfg reset's edge | a write answered OKAY acts | every phase passes | bench run `cfg_reset` |
| AXI4-Lite readies in a cfg reset | low while the register file is in reset | low from the reset's entry; a START and a read raised at each edge from three before it to six after are taken after the reset and act | bench run `cfg_reset` at commit `bbf3e1f` |
| Line and branch coverage, mutants | 90%; 85% and 70% | pass, both levels; top 96.7% of all and 100% of control mutants caught (commit `4f0922b`), tile 100% and 95% (commit `a61f075`); survivors listed below | sign-off `coverage` and `mutants` of both levels |

Open: release 1.1 is not signed off. Its top misses setup at SS by 20.9 ps (run
P21a), and a last ECO round does not close it, since the round routes every signal
net again and that moves the worst paths by 20 to 25 ps against its repair's
estimate. Leaf 0's loop needs both a clock move and shorter logic or wires, since
its output registers launch at -26.7 ps and capture at +18.9 ps (first round).
The SRAM clock plan is not built: a plan per SRAM clock pin, from release 1.0's
sign-off timing, is in the record of P14, and two builds of it in the clock tree
stage (P14r, P14t) did not reach it, since the east column's branch of the tree
holds no point earlier than the leaves already used (P21a's SRAMs are clocked
about 60 ps after the heap registers that address them).
In `signoff/pending`: the sustained acceptance (46.49 against 56) and the heap fill
on the tag pointer traffic (0.749 against 0.95) as goals of the top's sign-off, the
bench run `tag_pointer`, which fails on that fill, the top's coverage and mutants,
which the sign-off runs only when every bench run passes, the gate-level runs
of `tag_pointer`, the views' agreement checks, of which the tile's fails on run
P21a's databases (the tile's view reads the scan inputs' hold at FF up to 9.1 ps
above flat timing, and 72 pin checks near zero slack differ by more than 5 ps),
and the locked limits' load of 8.05 mW for each SRAM in the drop analysis,
where the requirements assume 2 mW.

The function misses the sustained acceptance (above) and the heap fill bound on the
tag pointer traffic (lowest 0.749, bench run `tag_pointer`). While one query's
queue at the heap is held, the other query's candidates wait in the tiles behind
blocks of the held query, since a tile changes query only between blocks, and the
heap's issue stage, which never serves one query in two consecutive cycles, then
issues every second cycle. Because that run fails, the sign-off measures neither
the top's coverage nor its mutants, and both stand open in `signoff/pending`; they
last passed in the landing checks of commit `08c6c42`, whose RTL and bench, apart
from that run, are those of this checkout. The heap fills meet 0.95 on the `single`
run's six seeds (lowest 0.958), but not by construction: a cycle model of the
fill, written to choose the design and not part of the project, put about one
two-query fill in seven under 0.95 with three entries a node input (lowest 0.89),
and one in 25 with four, when every tile is in the middle of a block of one query,
since a tile changes query only between blocks.

Known weaknesses: a mutant of the tile buffer's head multiplexer (the no-choice
value of its first entry) survives at the tile's level, and is equivalent, since the
head loads only on a refill, when exactly one entry is chosen (at the top the
sign-off now sets it aside as a change of unused reads); a beat that directly follows
a held query's beat on the same bank waits until the held block has left its tile,
34 cycles to its first update against the 32 of the held-pass bound (specification,
section 3.2); the hold repair frees the kit's RVT HB delay cells, which the
platform bars with every `*xp*` cell, and they have been through detailed routing
(P19b) but not through sign-off; the top's hold repair keeps off every net whose
driver is setup-critical, read over all the driver's loads, so in the clock tree
stage and the timing ECO a hold miss whose short path runs on such nets alone stays
(P19f, P20c's clock tree stage), while the last ECO gives such a net's loads that
need hold and have 105 ps of setup slack a buffer of their own; the
cells that P19c's and earlier builds' repairs put on long paths stay in those
databases; the clock group moves read placement parasitics and a bound on the hold
that they leave, and they move a whole gate's or leaf's registers, not a register
alone; the two path loops of `flow/clock_skew.tcl` repeat one another; a merge
node's free slot is clocked whenever its input offers an entry, also while the
credit holds the entry back; the top's wires over the tiles on M6 and M7
couple to the tiles' own wires, which neither the tile's views nor the top's
extraction count; the relay's reset value of query 3's run flag is a surviving
mutant, which the bench cannot reach from the ports (the flag is set for one cycle in
which no credit is free); the bench's latency checks of the threshold relay look
inside the design and run only in builds with `INTERNAL_PROBES`, which the sign-off
command does not set, while its port-level check of the filter's update edge runs in
every run; the bank sets are held by moving them into their spans after global
placement and back after legalization, so a later legalization (clock tree, global
route, ECO) can push a register out, which `make top-check-banks` then fails but
nothing repairs; the relay is found by its registers' names; the clock tree stage splits the builder's
branch nets whose loads spread over more than 100 um after the builder has run, a
bound read from this top's outline, and the split halves are not balanced again
beyond the later delay steps; the global route stage routes every net again after
each repair round, so that its figures moved by up to 327 ps between rounds (runs
P15b, P15c), and the repeaters that a round inserts follow the route of that round,
one of which ran down a channel between the tiles into the feeder strip; the top view's clock arcs are moved for the
budgets' driver, so a BUFx2 or a BUFx12f on the clock port leaves 2 to 4 ps of
difference and a much weaker driver or a long wire more; the early clock-to-output
arc carries a condition on the clock pin so that OpenSTA keeps both arcs, which
another tool may read otherwise; the spare flip-flops are clocked every cycle and
raised the tile's power by 6.7%; the middles of the channels between the tiles lie
up to 54 um from a spare group; the tile's hold at FF is 5.4 ps (P14a), under the
10 ps that its flow aims at; the clock-arrival procedure is repeated in
`flow/cts_top.tcl` and `flow/feeder_leaves.tcl`, the net and legalization
procedures of the ECO in `flow/last_eco_top.tcl`, and the kit's Liberty list in
`scripts/flat_timing.tcl`, `scripts/view_agreement.tcl` and
`scripts/top_agreement.tcl`; the read-back checks of the hand-off views repeat a
small requirement procedure in an sta and an OpenROAD script; the last ECO routes every
signal net again along the guides, which moved its worst paths by 20 to 25 ps
against its repair's estimate (P21a, P21b), and leaves rebuffering out, since the
resizer builds rebuffered trees from the incremental global route (RSZ-0074 in
P21a); from the same clock tree database, the global route stage's repair rounds
ended at -22.0 ps in P20d and at -49.4 ps in P21a, and the cause was not traced;
its hold repair runs after
its setup repair without the setup margin, so a round can end under that margin; it
leaves buffer removal to the timing ECO, since the resizer crashed weighing one in
P12g; its swap of a launch register checks that register's functional hold alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, and simulation models of the SRAMs |
| `model/` | reference model in Python; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `floorplan/` | pin-order files of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/`, `designs/` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes and review record |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the installed `signoff`
command, which is the project's sign-off.

## Use

The landing test runs `signoff` on the function checks of both levels (bench,
coverage, mutants), the tile's flow through placement with its floorplan check,
and the early sign-off of both levels:

    bash .ci/run

Each stage of the flow is a make target (`make tile-place`, `make top-route`,
`make top-gds`). A stage reruns only when the content of its inputs changes.
`make signoff` builds both levels to GDS, runs the sign-off command on each, and
then the bump check, the scan flush, the reset X check, the Vt mix, flat timing at SS
and FF in both modes on the final netlists, the feeder bank check and the agreement
of both levels' views with their netlists. Release 1.0's, without the last two, took
2 hours 56 minutes from a clean checkout with an empty build folder (run P13b, 15 cores,
stages at 4 threads and detailed routing and the timing ECO at 8, sign-off at
`-j 8`); it runs outside CI. The tile's stages took 28 minutes, the top's up to its
final outputs 2 hours, and the two sign-off runs with the own checks 28 minutes.

`make handoff` builds the hand-off views from the signed-off databases after
`make signoff`, one folder a level in `build/handoff/tks_tile` and
`build/handoff/tks_top`. Each holds the GDS, the LEF with its supply pins (M6 in the
tile, M8 and M9 at the top), Liberty views at SS, TT and FF written one corner a
session, the final netlist with and without taps, fill and decap, SPEF for each
corner (one extraction, since the kit has one set of rules), the func and shift SDC
as plain values, the pin-order file, setup and hold reports for each mode and corner
(the top's also flat), the IR reports and the Vt mix. Every view is read back in the
same target: the GDS in KLayout, the LEF and Liberty under a wrapper, and the
netlists, SPEF and SDC in sta. `make handoff-check-fails` shows the read-back
rejecting a LEF without supply pins and a truncated Liberty. None of these files is
committed. It ran after `make signoff` in the clean checkout of run P13b: every view
built and read back, and `make handoff-check-fails` rejected both bad
inputs, in 20 minutes together (run P13d; the same on P12h's databases in run P13c).
