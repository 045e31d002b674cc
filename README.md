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

Both levels of release 1.0 sign off: `SIGNOFF PASS tks_tile` (run P11e, `make
signoff` from a clean checkout; its tile is byte for byte that of P10c, which also
passed with `--release`) and `SIGNOFF PASS tks_top` (run P12h, 28 passed, and 29
passed with `--release`). The top of P12h is P11g's routed database after the last
ECO, a stage added in P12 that mends the last setup, slew and hold misses on the
routed database and routes only the nets that it changes. Three items stay open in
`signoff/pending`: flat timing misses setup by 2.6 ps at SS in functional mode, at
tile 4's filter behind its `in_valid` pin, which the tile's view reads as met; the
agreement of the tile's views with flat timing is outside 5 ps;
and the locked limits load each SRAM with 8.05 mW in the drop analysis where the
requirements assume 2 mW. `make signoff` has not run as one command from a clean
checkout on this flow: P12h's stages up to the net renaming are those of P11g (run in
P11e's checkout), and its last ECO, final outputs and sign-off ran by hand in a
checkout of commit `e92d4f6`. `make handoff` has not run on a P10, P11 or P12
database. The RTL is frozen (specification, section 10). Release 1.0 is built from
commit `e92d4f6` (flow; the later commits change records, pending rows and
documents). Figures come from the runs named in `runs/runs.rst`. Figures of the top
rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload`, P12h |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single`, P12h |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, top, P12h |
| Mutants caught | 85% and 70% | 96.7% and 100% (top) | sign-off `mutants`, P12h |
| Tile sign-off | SIGNOFF PASS | PASS | run P11e (P10c with `--release`) |
| Tile setup, routed | met at SS | +30.3 ps (SS), +248.4 ps (TT), +327.1 ps (FF) | run P10c, same tile as P11e |
| Tile hold, routed | met | +7.8 ps (FF), +16.2 ps (TT), +29.9 ps (SS) | run P10c, same tile as P11e |
| Tile static IR drop | 1.0% | 0.24% (VDD), 0.23% (VSS) | run P10c, same tile as P11e |
| Tile DRC and router markers | none | pass, 0 | run P11e |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.0% SLVT, 32.0% RVT | run P12h's `make vt-mix`, final netlist of P11e |
| Top sign-off | SIGNOFF PASS | PASS: 28 passed; with `--release` 29 passed | run P12h |
| Top setup, routed, func | met | +0.8 ps (SS), +157.6 ps (TT), +223.6 ps (FF) | run P12h (P11g: -237.7 ps) |
| Top setup, shift | met | +4,482.7 ps (SS), +4,633.2 ps (TT), +4,718.7 ps (FF) | run P12h |
| Top hold, routed, both modes | met | +5.0 ps (FF), +13.3 ps (TT), +16.3 ps (SS) | run P12h (P11g: -2.1 ps) |
| Top slew and capacitance | Liberty's limits | met (worst slew 0.3195 ns against 0.32 ns) | run P12h (P11g: 7 pins over) |
| Top static IR drop | 2.0% | 1.34% (VDD), 1.72% (VSS) | run P12h |
| Flat timing | met at SS and FF | func: setup -2.6 ps (SS), +222.0 ps (FF), hold +16.3 ps (SS), +5.0 ps (FF); shift: setup +4,487.9 ps (SS), +4,720.6 ps (FF), hold +29.6 ps (SS), +5.9 ps (FF) | `make flat-timing`, run P12h |
| Port register skew | 45.5 ps | 41.3 ps (SS), 37.6 ps (TT) | run P12h |
| core_clk to cfg_clk skew at the crossing registers | stated | 14.1 ps (SS), 18.3 ps (FF), after the tree | run P11g (same tree in P12h) |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P12h |
| Gate-level simulation | both levels | pass | runs P11e (tile) and P12h (top) |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | run P12h's own checks |
| Die outline | at most 41,574 um2 | 353.160 x 117.720 um (41,574 um2) | run P12h, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.7% SLVT, 35.9% RVT (block 1.2%, 33.4%) | run P12h, final netlist |
| Named paths after Vt recovery | met | heap level 2 +18.8 ps, merge compare-and-pop +30.5 ps, heap root compare +59.1 ps, threshold relay +18.7 ps setup at SS; hold met at SS and FF | `make vt-mix`, run P12h |
| Top power, sustained workload | | 64.9 mW | run P12h |

What P12 changed, with the run record `runs/p12_closure.rst`:

- A last ECO after the net renaming (`flow/last_eco_top.tcl`, `make top-last-eco`)
  reads the routed database with an extraction written in a session of its own,
  repairs slew, setup to 10 ps and hold to 5 ps, legalizes only the cells that it
  adds or resizes and routes only the nets whose pins changed or moved; every other
  wire stays. It runs in two rounds. On P11g's database the first round resized 127
  cells (106 of them a Vt swap to LVT), cloned one, added 7 repeaters and 43 hold
  buffers and routed 151 nets again (-8.8 ps after it); the second swapped 32 and
  added 5 hold buffers (23 nets): setup at SS from -237.7 to +0.8 ps, hold at FF from
  -2.1 to +5.0 ps, no slew miss.
- Two placements of the merge root's output register beside the root were tried
  and not kept: held over tile 7 (P12a), the root overflowed the global route there
  (144 units); held at the root's own span (P12b), the column's reset register went
  with it into the merge band and the ECO's reroute left -278.4 ps. An ECO that
  keeps the global routes stopped at its first buffer removal (GRT-0703, P12c).
- The feeder regions of P9d turned out to constrain nothing (regions without a
  group, which this placer does not read; see the weaknesses).

Open, each in `signoff/pending` with its figure: flat timing at SS in functional
mode, -2.6 ps at tile 4's filter row counter behind its `in_valid` pin, which the
top reads at +10.0 ps through the tile's view (12.6 ps above flat timing); the
agreement of the tile's views with flat timing at the tile pins (`make
view-agreement`, run P12h, func): at SS 437 checks near zero slack differ by more
than 5 ps, up to -44.0 ps of setup at tile 6's `out_ready` and -23.3 ps of hold at
the tile outputs, flat below the view; at FF 886 differ, up to 15.3 ps; the SRAM power that the locked limits use for the drop (8.05 mW an SRAM
against the requirements' 2 mW). The next step for flat timing is to repair the top's
side of the tiles' input paths to a margin that covers the views' optimism. `make
signoff` from a clean checkout and `make handoff` have not run on this flow.

Known weaknesses: the top's setup at SS keeps only +0.8 ps (P12h), at a level-4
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
in P12g.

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
at SS and FF in both modes on the final netlists. It took about three and a half
hours from a clean checkout (run P10c), and two hours from the top's clock tree
stage on (run P11g); it runs outside CI. The top's last ECO, in two rounds, and its
final outputs took 41 minutes on P11g's database (run P12h).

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
committed, and the target has run only on the P8 top and the P9a tile.
