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

Both levels of release 1.0 sign off, and so does flat timing. `make signoff` ran
once as one command from a clean checkout of commit `e55dd99` with an empty build
folder (run P13b): `SIGNOFF PASS tks_tile`, `SIGNOFF PASS tks_top`, and every own
check passes, flat timing at SS and FF in both modes among them; with `--release`
both levels pass too. P13 gave the top's last ECO a 13 ps setup margin at the tiles'
input pins, where the tile's view reads up to 13.0 ps better than flat timing, and
let it give a launching scan register its SLVT twin: the miss of P12h at tile 4's
filter, behind its `in_valid` pin, went from -2.6 ps to +13.8 ps, and flat timing now
reads +0.9 ps of setup at SS (the same heap path as the sign-off). Two items stay open in `signoff/pending`: the agreement
of the tile's views with flat timing is outside 5 ps at some tile pins (flat timing
passes at all of them), and the locked limits load each SRAM with 8.05 mW in the
drop analysis where the requirements assume 2 mW. `make handoff` then built and read
back every hand-off view in the same checkout (run P13d). The RTL is frozen
(specification, section 10). Release 1.0 is built from commit `e55dd99`. Figures come
from the runs named in `runs/runs.rst`. Figures of the top rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload`, P13b |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single`, P13b |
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
| Top setup, routed, func | met | +0.9 ps (SS), +157.1 ps (TT), +224.7 ps (FF) | run P13b (P11g: -237.7 ps) |
| Top setup, shift | met | +4,482.7 ps (SS), +4,633.2 ps (TT), +4,718.7 ps (FF) | run P13b |
| Top hold, routed, both modes | met | +5.0 ps (FF), +14.1 ps (TT), +16.4 ps (SS) | run P13b (P11g: -2.1 ps) |
| Top slew and capacitance | Liberty's limits | met (worst slew 0.3195 ns against 0.32 ns) | run P13b |
| Top static IR drop | 2.0% | 1.34% (VDD), 1.72% (VSS) | run P13b |
| Flat timing | met at SS and FF | func: setup +0.9 ps (SS), +222.8 ps (FF), hold +16.4 ps (SS), +5.0 ps (FF); shift: setup +4,487.9 ps (SS), +4,720.6 ps (FF), hold +29.7 ps (SS), +5.9 ps (FF) | `make flat-timing` in run P13b (P12h: -2.6 ps func SS) |
| Port register skew | 45.5 ps | 41.3 ps (SS), 37.5 ps (TT), 34.2 ps (FF) | run P13b |
| core_clk to cfg_clk skew at the crossing registers | stated | 14.1 ps (SS), 18.3 ps (FF), after the tree | run P11g (P13b's clock tree report is the same, line for line) |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P13b |
| Gate-level simulation | both levels | pass | run P13b |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | run P13b's own checks |
| Die outline | at most 41,574 um2 | 353.160 x 117.720 um (41,574 um2) | run P13b, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.7% SLVT, 35.9% RVT (block 1.2%, 33.4%) | `make vt-mix`, run P13b |
| Named paths after Vt recovery | met | heap level 2 +18.8 ps, merge compare-and-pop +30.5 ps, heap root compare +59.1 ps, threshold relay +18.8 ps setup at SS; hold met at SS and FF | `make vt-mix`, run P13b |
| Top power, sustained workload | | 64.9 mW | run P13b |

What P13 changed, with the run record `runs/p13_closure.rst`:

- The cause of the flat miss: the tile's view gives each input pin one setup value,
  computed at the tile SDC's input transitions (20 ps data, 40 ps clock), while the
  top drives tile 4's `in_valid` at 33 ps and the tile's clock pin at 19 ps; at those
  transitions the tile's own timing gives 482.6 ps of setup at the pin where the view
  gives 472.0 ps. The path starts at a feeder's scan register, which the resizer may
  not touch (`dont_use SDF*`), so no round of P12h's last ECO changed it.
- The last ECO now adds 13 ps (the largest view-over-flat difference at the feeder
  inputs in P12h) to the setup uncertainty at the tiles' clock pins
  (`flow/tile_input_margin.tcl`, which checks that the slack of the worst path into a
  tile moves by exactly that much, and was seen to stop on a wrong base), and gives a
  launching scan register its SLVT twin where a setup path from it stays under the
  margin and its functional hold stays at 5 ps or more. In P13a and P13b it swapped
  one register, tile 4's `tile_valid`: `in_valid` from -3.0 to +14.2 ps with the
  margin; the rest of both rounds repeated P12h's.

What P12 changed (record `runs/p12_closure.rst`): the last ECO after the net renaming
(`flow/last_eco_top.tcl`, `make top-last-eco`), which repairs slew, setup to 10 ps and
hold to 5 ps on the routed database from an extraction of its own, legalizes only the
cells that it adds or resizes and routes only the nets that they change, in two
rounds; it took P11g's top from -237.7 to +0.8 ps of setup at SS and from -2.1 to
+5.0 ps of hold at FF. Two placements of the merge root's output register (P12a,
P12b) and an ECO that keeps the global routes (P12c) were tried and not kept.

Open, each in `signoff/pending` with its figure: the agreement of the tile's views
with flat timing at the tile pins (`make view-agreement`, run P13a, func): at SS the
largest differences are at tile 6's `out_ready` (setup, flat below the view, where a
top INVx1 drives the pin at 175 ps) and at the tile outputs (hold, flat below the
view, since the view's one clock-to-output table comes from the late analysis); the
SRAM power that the locked limits use for the drop (8.05 mW an SRAM against the
requirements' 2 mW). The next step for the views is a view writer that builds check
tables over the data and clock transitions and an early clock-to-output of its own;
it changes the top's inputs from synthesis on.

Known weaknesses: the top's setup at SS keeps only +0.9 ps (P13b), at a level-4
SRAM's read into level 3, whose SRAM clock leaf arrives late on the register tree;
the relay's reset value of query 3's run flag is a surviving mutant, which the bench
cannot reach from the ports (the flag is set for one cycle in which no credit is
free); the bench's latency checks of the threshold relay look inside the design and
run only in builds with `INTERNAL_PROBES`, which the sign-off command does not set,
while its port-level check of the filter's update edge runs in every run; synthesis
merges the feeders' equal run and abort registers across the banks into one, and
the merge nodes' abort registers into one copy; the feeder regions are regions
without a group, which this placer does not read, so they constrain nothing (in
P11g's final database 60 of their 1,269 cells stand outside their boxes, up to
249.5 um away); with a group the placer diverged (GPL-0305); they stay as they ran,
and the strip's clock branch alone meets the port-register skew; the clock-arrival
procedure is repeated in `flow/cts_top.tcl` and `flow/feeder_leaves.tcl`, the net
and legalization procedures of the ECO in `flow/last_eco_top.tcl` (moving them to a
shared file would change the ECO stage's inputs and rerun it), and the kit's Liberty
list in `scripts/flat_timing.tcl` and `scripts/view_agreement.tcl`; the read-back
checks of the hand-off views repeat a small requirement procedure in an sta and an
OpenROAD script; the tile's hold at FF is 7.8 ps, under the 10 ps that its flow aims
at; the last ECO's retry on a pin without access (DRT-1231) has not been exercised,
since no run stopped there; its hold repair runs after its setup repair without the
setup margin, so a round can end under that margin (the first round of P12h did);
it leaves buffer removal to the timing ECO, since the resizer crashed weighing one
in P12g; its margin at the tiles' inputs is one figure for every tile pin, 13 ps,
which covers the feeder inputs but not tile 6's `out_ready`, where the view reads
44.1 ps above flat timing (flat timing meets it at +38.8 ps, P13a); its swap of a
launch register checks that register's functional hold alone and leaves its
shift-mode hold to the hold repair that follows.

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
then the bump check, the scan flush, the reset X check, the Vt mix and flat timing
at SS and FF in both modes on the final netlists. From a clean checkout with an
empty build folder it took 2 hours 56 minutes on this machine (run P13b, 15 cores,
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
