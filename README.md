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

Release 1.0 of the block is not signed off. The sorter tile signs off
(`SIGNOFF PASS tks_tile`, run P11e, `make signoff` from a clean checkout; its tile is
byte for byte that of P10c, which also passed with `--release`). The top level does
not: its best routed database (run P11g, built in P11e's checkout from the clock tree
stage on) passed 26 checks of its sign-off (`SIGNOFF OPEN`; `SIGNOFF FAIL` with
`--release`, 27 passed) and leaves slack and electrical open, each
listed in `signoff/pending` with its figure and cause; die outline, port-register
skew, power grid, gate-level runs, DRC, LVS, scan flush and reset X check pass. The
RTL is frozen (specification, section 10). Release 1.0 is built from commit
`ff13055` (flow; the later commits change records, pending rows and documents).
Figures come from the runs named in `runs/runs.rst`. Figures of the top rest on the
SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained acceptance | at least 56 scores per cycle | 60.58 | bench run `workload`, P11g |
| Heap rate, one query alone | one insertion per two cycles | 0.500 per cycle | bench run `single`, P11g |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage`, top, P11g |
| Mutants caught | 85% and 70% | 96.7% and 100% (top) | sign-off `mutants`, P11g |
| Tile sign-off | SIGNOFF PASS | PASS | run P11e (P10c with `--release`) |
| Tile setup, routed | met at SS | +30.3 ps (SS), +248.4 ps (TT), +327.1 ps (FF) | run P10c, same tile as P11e |
| Tile hold, routed | met | +7.8 ps (FF), +16.2 ps (TT), +29.9 ps (SS) | run P10c, same tile as P11e |
| Tile static IR drop | 1.0% | 0.24% (VDD), 0.23% (VSS) | run P10c, same tile as P11e |
| Tile DRC and router markers | none | pass, 0 | run P11e |
| Tile Vt mix | SLVT at most 35%, RVT at least 30% | 1.0% SLVT, 32.0% RVT | run P10c, final netlist |
| Top sign-off | SIGNOFF PASS | OPEN: 26 passed, slack and electrical open; with `--release` FAIL, 27 passed | run P11g |
| Top setup, routed, func | met | -237.7 ps (SS), +37.8 ps (TT), +189.8 ps (FF) | run P11g (P10d: -183.0 ps) |
| Top output setup | met | met at every corner | run P11g (P10d: -204.3 ps) |
| Top hold, routed | met | -2.1 ps (FF), +6.0 ps (TT), +9.6 ps (SS) | run P11g (P10d: -7.3 ps) |
| Top slew and capacitance | Liberty's limits | 7 pins over slew (0.51 ns), capacitance met | run P11g |
| Top static IR drop | 2.0% | 1.34% (VDD), 1.72% (VSS) | run P11g |
| Flat timing | met at SS and FF | func: setup -237.7 ps (SS), +189.8 ps (FF), hold +9.6 ps (SS), -2.1 ps (FF); shift: hold +29.9 ps (SS), -0.9 ps (FF) | `make flat-timing`, run P11g |
| Port register skew | 45.5 ps | 41.1 ps (SS) | run P11g (P10d: 48.3 ps) |
| core_clk to cfg_clk skew at the crossing registers | stated | 14.1 ps (SS), 18.3 ps (FF), after the tree | run P11g |
| Top DRC, LVS and router markers | none | DRC pass, LVS pass, 0 | run P11g |
| Gate-level simulation | both levels | pass | runs P11e (tile) and P11g (top) |
| Scan flush, final netlists | every chain | 3 tile and 32 top chains pass | runs P11e (tile) and P11g (top) |
| Die outline | at most 41,574 um2 | 353.160 x 117.720 um (41,574 um2) | run P11g, locked goal |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 1.5% SLVT, 35.9% RVT (block 1.1%, 33.3%) | run P11g, final netlist |
| Named paths after Vt recovery | met | heap level 2 setup -15.3 ps (SS); merge compare-and-pop setup -100.3 ps (SS), hold -1.7 ps (FF); heap root compare and threshold relay met | `make vt-mix`, run P11g |
| Top power, sustained workload | | 64.9 mW | run P11g |

What P11 changed, with the run record `runs/p11_closure.rst`:

- The top's floorplan takes the outline fixed at RTL freeze from its settings
  (353.160 x 117.720 um) instead of sizing the die from the netlist.
- The clock tree stage moves a tree buffer with four loads or more that stands over
  20 um outside its loads' box to their centroid (at the fixed outline one stood 50
  to 90 um from its 13 leaves, and its routed net gave 530 ps of slew and -150.2 ps
  of hold, run P11e), and repeats clock nets beyond 200 um.
- The ECO takes out hold buffers whose paths keep more slack than a buffer over its
  margin and repairs hold at 10 ps, and takes out register-tree delay buffers whose
  registers all arrive late (the port-register skew now passes).
- Keeping the routes of unchanged signal nets in the ECO was tried three times
  (P11b, P11c, P11f) and given up: it detoured the merge root's long nets or stalled
  the detailed router. The ECO routes every signal net again and keeps the unchanged
  clock nets.

Open, each in `signoff/pending` with its figure: the top's setup at SS, every miss at
the merge root's outputs into the cand registers and its output gate, whose nets run
from the merge band (x 215 to 236 um) to the east column (x 268 to 270 um) and which
the ECO's reroute detours round the north-east corner of the merge band (-36.8 ps
before the ECO, -237.7 ps after); the seven slew pins on the repeaters of those nets;
hold at FF on seven SRAM write-data inputs (-2.1 ps); the SRAM power that the locked
limits use for the drop (8.05 mW an SRAM against the requirements' 2 mW); flat timing,
which follows the top's misses; the agreement of the tile's views with flat timing
at the tile pins (`make view-agreement`, run P11g, func): at SS 437 checks near zero
slack differ by more than 5 ps, up to -43.5 ps of setup at tile 6's `out_ready` and
-23.4 ps of hold at the tile outputs, flat below the view; at FF 890 differ, up to
15.5 ps. The next step is to place the cand registers and the output gate
beside the merge root so that these nets are short before any reroute. `make handoff`
was not run on a P10 or P11 database.

Known weaknesses: the relay's reset value of query 3's run flag is a surviving
mutant, which the bench cannot reach from the ports (the flag is set for one cycle
in which no credit is free); the bench's latency checks of the threshold relay look
inside the design and run only in builds with `INTERNAL_PROBES`, which the sign-off
command does not set, while its port-level check of the filter's update edge runs in
every run; synthesis merges the feeders' equal run and abort registers across the
banks into one; the clock-arrival procedure is repeated in `flow/cts_top.tcl` and
`flow/feeder_leaves.tcl`, and the kit's Liberty list in `scripts/flat_timing.tcl` and
`scripts/view_agreement.tcl` (the first would rerun the top's clock tree if moved);
the read-back checks of the hand-off views repeat a small requirement procedure in an
sta and an OpenROAD script; the tile's hold at FF is 7.8 ps, under the 10 ps that its
flow aims at; the ECO's view of the strip's leaf nets that it changes has no
parasitics (only the extraction is read, and estimating under it stops with
EST-0104), which left hold at the strip's inputs at -4.5 ps in P11a; `make signoff`
did not run as one command in P11: P11e's run was restarted at its ECO and P11g's at
its clock tree after the flow changed (see the record).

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
stage on (run P11g); it runs outside CI.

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
